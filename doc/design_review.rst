Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it. Each
finding below was shown with a failing case. The first review's findings (R1 to R11) were fixed
in the plan before any RTL was written. The second review's cases (S1 to S4) were worked into
the plan and the specification before the RTL was frozen. The power grid was reviewed again
after run F1, once the block had stopped drawing bump pads (P1 to P11). Each row names the test
or run that covers it. A run name such as ``test=workload`` is a run of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Output readys landed in flops. A completion taken at the edge of cycle 40 is offered again
       in cycle 41, so one tag completes twice, and offering every other cycle halves the rate.
       The drain response has the same fault.
     - high
     - ``rx_cpl_ready`` and ``drn_rsp_ready`` drive the output register's load enable and the
       buffer read pointer directly, in the inside budgets of 411 ps and 646 ps.
     - ``test=backpressure`` (readys high every cycle, scoreboard by tag and by id); placed
       timing of both ready inputs
   * - R2
     - A landing register ahead of the ingress buffer hides two beats from the scheduler, so
       a buffer of two entries accepts two beats in three cycles.
     - high
     - No landing register. A beat lands in a free entry and can issue in the next cycle.
     - pipeline model; ``test=workload`` figures; ``INGRESS_DEPTH`` sweep
   * - R3
     - Gap-3 forwarding took a register that already held the next update, so the update read
       another line's data.
     - high
     - R4 holds the result in its write cycle c + 4 and R5 the written line in c + 5. Gaps 2
       and 3 take R4 at the end of c + 4, gap 4 takes R5 at the end of c + 5.
     - pipeline model (each update reads the value left by the one before it);
       ``test=datapath`` (gaps 1 to 6, and the gap-3 trace of the pipeline model)
   * - R4
     - A stall at gap 4 costs one cycle in six on lines 0 to 4 in rotation.
     - high
     - Gap 4 forwards from R5 and presents no read, so no same-line gap stalls.
     - pipeline model; ``test=workload`` on lines in sequence
   * - R5
     - Oldest-first issue starves a drain of line 5, and an update to line 9, behind a stream of
       updates to line 5.
     - high
     - In each bank only the oldest candidate may issue, and a drain waits at most four cycles
       for the updates of its line in flight.
     - pipeline model (bounded wait); ``test=drain`` (stream with a drain and another line of
       each bank, completion within 64 cycles)
   * - R6
     - A clear followed by an update one cycle later adds onto the drained contents.
     - medium
     - A clear takes effect at the end of the drain's S2, and an update samples the live flop
       with its read data at the end of its own S2.
     - message and pipeline models; ``test=drain`` (clear, then updates at gaps 1 and 2)
   * - R7
     - A core reset alone clears the request synchronizer, which sees the held ``cfg_req`` again
       and repeats the write.
     - high
     - The ``clk`` side of the handshake is reset from ``cfg_rst_n`` through its own
       synchronizer. A request during a core reset waits unacknowledged.
     - ``test=reset_core`` (``rst_n`` in each cycle of a register access)
   * - R8
     - At the first edge of ``rst_n`` a beat is accepted into logic that is already in reset.
     - high
     - The ready outputs fall first, and the logic behind them leaves reset one cycle after them.
     - ``test=reset_core`` and ``test=reset_both`` (``rst_n`` in each cycle of streaming
       traffic, and an access in the first cycle after each reset)
   * - R9
     - Straps every 10 um per rail drop about 18 mV from 50 um bumps, and the M7 pitch is frozen
       at RTL freeze.
     - medium
     - The grid is derived with the bus track budget before RTL freeze (see S2).
     - grid derivation in the plan; global route without overflow at ``INGRESS_DEPTH`` 2 (C3, R3); M7
       rule frozen and checked by ``scripts/checks/m7_straps.tcl`` (F1); ``signoff`` ir
       stopped on F1 (net names), not yet measured
   * - R10
     - With ``cfg_addr`` and ``cfg_wdata`` read in the ``clk`` domain, the 2.5 ns input delay
       counts inside the 1.176 ns crossing bound.
     - medium
     - The address, data and write bit are captured in ``cfg_clk`` flops with ``cfg_req``, and
       ``cfg_rdata`` leaves a ``cfg_clk`` register, so every crossing is flop to flop.
     - ``signoff run --early`` (passes in CI); crossings and constrained pass on the final
       netlist (F1)
   * - R11
     - A 64x28 turned by 90 degrees puts its 65 M4 pins on a horizontal edge at 0.048 um pitch,
       and adjacent V4 cuts come 0.024 um apart.
     - medium
     - The 64x28 macros sit at the column ends in their column's orientation.
     - floorplan check (macro orientation, with a bad case that turns a 64x28); pin access
       found for every macro pin at ``INGRESS_DEPTH`` 4 and 2 (R1, R3)
   * - S1
     - The reset synchronizer's output falls asynchronously and reaches the acknowledge flop
       before a ``clk`` edge and the request flop after it, so the live core sees a new access
       and repeats a write. ``rst_n`` can in the same way make a ready output metastable.
     - high
     - Two plain flops follow each reset synchronizer, so assertion is also taken on a clock
       edge, and the minimum reset lengths allow for them.
     - ``test=reset_core``, ``test=reset_cfg``, ``test=reset_both``; crossings (reset scheme)
       passes on the final netlist (F1)
   * - S2
     - A 16 um bump pad over interleaved M7 straps of both rails would short them, since
       nothing above M7 can pick one rail. Fed only at the north and south edges, the farthest
       point is about 125 um from a feed.
     - high
     - Each rail's M7 straps are grouped under its own bump columns, and a solid single-rail
       16 um M7 pad is drawn at every bump site. The pads are the feed points.
     - grid derivation in the plan; drop at placement 15.4 mV and 10.7 mV; ``signoff`` grid
       passes with the pads as sources (F1). Open: the kit's deck rejects the pads (563 M7
       bends, 24 M7 shapes over 640 nm), so the bundles must become the landing points, and
       ``signoff`` ir has not measured the drop yet
   * - S3
     - With only ``INGRESS_DEPTH`` entries, a buffer of two on lines in sequence runs at four
       updates in five cycles, and one of four on random lines at about 0.98.
     - high
     - The buffer has ``INGRESS_DEPTH`` + 4 entries, six to ten at ``INGRESS_DEPTH`` 2 to 6.
     - cycle-count model at ``INGRESS_DEPTH`` 2 to 6; ``make depths`` on the RTL; ``test=workload``
   * - S4
     - A drain waiting for a full response buffer blocks younger updates to its line, which fill
       the ingress buffer and stop all updates. An update waiting for a completion entry blocks
       drains of its bank.
     - high
     - An entry takes part in issue, and can block others, only while its output has a free
       entry for it.
     - message model (stalled outputs, deadlock); ``test=backpressure`` (the models' traces of
       a drain passing a held update and of each output held low)
   * - P1
     - The plan gave the whole 3% to the block, fed from ideal sources at the landing points,
       and left nothing for the top level, whose drop adds to the block's. F1 read 18.5 mV on
       VDD, which leaves 0.4 mV for the bump, the pad layer and the cuts.
     - high
     - No grid change. The block's share is the whole 3% of its rail (18.9 mV), measured from
       the landing points, and the integration notes require the top level to keep its own drop
       (bumps, pad layer, landing cuts and its grid) outside that figure.
     - ``signoff run`` ir on the routed layout of run F2: VDD 16.9 mV (2.68%), VSS 16.8 mV
       (2.66%), pass
   * - P2
     - The 0.4 mV left on VDD does not survive the plan's own power figures. The M7 path from
       the last VDD row to the north 64x28 drops 3.8 mV at 111 mA and 4.9 mV at 145 mA, so the
       21 mW between the two logic figures takes more than the margin. F1 also predates the
       sliced capture selects (about 100 more flops).
     - high
     - The plan states the budget against 18.9 mV. The drop is measured again on the rerun's
       routed layout, and it stays pending if it misses.
     - ``signoff run`` ir on the routed layout of run F2: VDD 16.9 mV at the bank 1 64x28, with
       2.0 mV to spare, pass
   * - P3
     - The reduced stack has no cut above V6, so nothing in the kit connects a pad layer down to
       M7. A wide M7 landing shape drawn at the top level would break M7.W.2 and M7.AUX.3 as the
       block's pads did.
     - high
     - Open, outside the block. The landing onto the M7 straps is the chip team's. The
       integration notes list it as something the top level must provide and say that the kit
       as reduced gives no such cut.
     - none in this project (a known limit)
   * - P4
     - The bundle rule is not a pitch and offset. 50 um is 781.25 M7 tracks, so the VDD centres
       lie on tracks 195, 976, 1758 and 2539, 49.984, 50.048 and 49.984 um apart. A top-level
       grid at a 50 um pitch from 12.5 um misses them by 4 to 28 nm, which makes jogs
       (M7.AUX.3) or off-track shapes.
     - medium
     - The rule stays "the M7 track nearest x = 12.5 + 50k um" in the block's coordinates. The
       integration notes give the bundle centres as numbers and as tracks, and ask the top level
       to place each copy with its origin on its M7 track grid (x a multiple of 0.064 um) and to
       continue the straps on those tracks.
     - ``scripts/checks/m7_straps.tcl`` on the final database
   * - P5
     - M6 is the only horizontal layer over the macro columns, so the plan's "M6 and M7 carry
       the wires that cross" was wrong for M7. The global route of the final placement left 441
       overflows on M6, and 528 of its 620 congested boxes lie over the columns. The regular M6
       straps leave 62 of 84 tracks, not 61 (they take 26%, not 27%).
     - medium
     - The rerun's global route must end with no overflow, and the flow's global route stage
       fails otherwise. The plan's track figures and crossing layer are corrected.
     - global route of run F2: no overflow on any layer
   * - P6
     - The worst VSS point, logic at (72.4, 27.5) um, does not fit the drop model, which gives
       about 5 mV there against 17.3 mV measured on F1. VSS also rose from 8.3 mV placed at
       91.1 mW to 15.0 mV routed at 70.1 mW.
     - medium
     - Open. The rerun's ir report puts the worst VSS point in the same channel, at (72.0, 27.5)
       um, 16.8 mV, within the limit; the cause of the gap to the model was not looked into.
     - ``signoff run`` ir, run F2
   * - P7
     - The current density used 44,570 um2 of core, not the frozen 43,493 um2, so it is
       3.32 uA/um2 and not 3.25. The outer VSS bundles serve 60.3 um, not 50 um, so the south
       VSS term on M7 is 4.6 mV, not 3.7 mV, and the south-west corner about 11.8 mV, not 11.
     - low
     - Inputs and estimates corrected in the plan.
     - ``signoff run`` ir, run F2
   * - P8
     - The centre strip's M7 lanes were misstated. The VDD bundle at 112.528 um blocks 106.10
       to 118.95 um, so the strip from 97.6 um left 8.5 and 8.4 um (not 6 and 7.8 um), and the
       strip from 89.4 um leaves 12.2 and 8.4 um (not 12.4 and 8.6 um).
     - low
     - Corrected in the plan.
     - none (a text fault)
   * - P9
     - The outline is not 3:2 (die 1.481:1, core 1.494:1).
     - low
     - No change. The outline is the frozen one (die 174.96 x 259.20 um, core 1.494:1), on the
       row and track grids nearest 3:2.
     - ``signoff run`` die area goal (45,349.6 um2 on F1)
   * - P10
     - The plan put VDD M6 straps at y = 5.36 + 5.376k um. At k = 47 that is 258.03 um, above
       the core top at 257.04 um, so either a strap lies outside the core or the top 4.4 um has
       none.
     - low
     - The second holds. The last VDD strap on M6 is at 252.656 um (k = 46), and the next is
       not drawn. The plan now says so.
     - M6 straps of the F1 database
   * - P11
     - Two section underlines in the plan mixed characters ("Current" and "Tracks for
       signals"), so neither was read as a heading.
     - low
     - Single-character underlines.
     - docutils parse of the plan without errors or warnings
