Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no part in it. Each
finding below was shown with a failing case. The first review's findings (R1 to R11) were fixed
in the plan before any RTL was written. The second review's cases (S1 to S4) were worked into
the plan and the specification before the RTL was frozen. Each row names the test or run that
covers it. A run name such as ``test=workload`` is a run of the testbench.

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
       depth 2 accepts two beats in three cycles.
     - high
     - No landing register. A beat lands in a free entry and can issue in the next cycle.
     - pipeline model; ``test=workload`` figures; depth sweep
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
     - grid derivation in the plan; global route without overflow at depth 2 (C3, R3); M7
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
       found for every macro pin at depth 4 and depth 2 (R1, R3)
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
     - With only ``INGRESS_DEPTH`` entries, depth 2 on lines in sequence runs at four updates in
       five cycles, and depth 4 on random lines at about 0.98.
     - high
     - The buffer has ``INGRESS_DEPTH`` + 4 entries, so at least five are in view at every depth.
     - cycle-count model at depths 2 to 6; ``make depths`` on the RTL; ``test=workload``
   * - S4
     - A drain waiting for a full response buffer blocks younger updates to its line, which fill
       the ingress buffer and stop all updates. An update waiting for a completion entry blocks
       drains of its bank.
     - high
     - An entry takes part in issue, and can block others, only while its output has a free
       entry for it.
     - message model (stalled outputs, deadlock); ``test=backpressure`` (the models' traces of
       a drain passing a held update and of each output held low)
