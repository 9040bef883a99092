Final database and sign-off
===========================

F1, the first whole run
-----------------------

F1 is R3's routed database, filled with decap and filler of both Vts and extracted at each
corner by the final stage, and streamed to GDS. The ECO stage was not applied: its first run
stopped in the router on a pin without access, and F1 took the routed database as it was, so
that the whole sign-off could run. The views were written one session a corner, without the
inputs' driving cell. Commit 1cccae5, stages at 4 threads and the router at 6.

``signoff run signoff/mahseer_are.toml -j 6 --record`` took 25 minutes::

    SIGNOFF FAIL mahseer_are (not signed off): 19 passed; failed: routing, power, ir, drc,
    lvs, parasitics, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - setup -101.4 ps at SS, 894 endpoints; hold -20 to -26 ps (func), -204 ps (shift)
     - extracted wires on a fanout tree; a late gate branch at FF; a reset path in shift mode
   * - electrical
     - 155 pins over 320 ps at SS, worst 428 ps
     - the same fanout trees
   * - clocks
     - clock-pin slew 143.7 ps at TT against 60 ps, at ten drain registers
     - a long-wire buffer on their clock net, 130 um from them
   * - routing, lvs
     - 28 router faults, 5 shorts (4 in lvs)
     - left after 15 rounds at the pin edge of column A
   * - drc
     - 563 of M7.AUX.3 (M7 may not bend), 24 of M7.W.2 (M7 at most 640 nm wide), one M2.S.6
     - the 16 um single-rail M7 bump pads, and one routing fault
   * - parasitics, power, ir
     - 16 nets without parasitics; power and ir stopped
     - the scan-in port buffers kept the port's bare brackets in their names
       (``input_scan_in[3]_buffer757``), which the SPEF reader takes for a bus index

What passed: lock, design, bench (16 items, update rate 99.88%, 98.38% with drains, latency 7
cycles), coverage, mutants (30 of 30, 20 of 20), gatesim (24 items, the synthesized and final
netlists from three random starts and all ones), size, equiv, rtl, structure, crossings,
placement, macros, grid, corners, sdc, constrained, exceptions and goals.

The project's own scripts on F1 (``make signoff-own``)::

    PASS slvt_share: 5987 of 71869 standard cells are SLVT (8.3%, limit 32%)
    PASS gds_layers: no shape on V7, M8, V8, M9, V9, Pad in build/flow/final/final.gds
    PASS m7_straps: 140 M7 straps against 140 published and 35 pads against 35
    PASS utilization: core 170.640 x 254.880 um; 48.0% at the floorplan (target 48%), 52.0% placed
    PASS clock_slew func SS: the SDC sets no clock-path slew limit, so there is nothing to measure
    SCAN SHIFT PASS: 9122 bits compared over 8 chains

Their bad cases (``make signoff-own-cases``) failed as they should for the SLVT share, the
layers, the M7 straps and the utilization. The clock-slew case did not: the script stopped on
an unread line for ``input_scan_in[7]_buffer761/A`` before it reached the limit, the same
naming fault. The scan-shift case was not reached.

What the M7 check passes, the kit's deck fails: the published pads are legal in the rule and
illegal in the kit. The pads are therefore the next change to the grid, with the bundles
themselves as the bumps' landing points.

A partial re-run on F1 (``--only routing,drc,lvs,parasitics,slack,clocks,electrical``) with
shift mode holding both resets high, as the tester does, removed the -204 ps shift-mode hold
path from ``cfg_rst_n``. Shift-mode hold is then the same -20 to -26 ps scan input as in
func, and every failing item is on the pending list (``OPEN``).

Changes taken from F1, not yet run through the whole sign-off: the final stage renames nets and cells
with bare brackets; shift mode holds both resets high, as the tester does; the ECO stage runs
repair_design, setup and hold repair, and routes again the nets of the router's faults and
the neighbours of every changed cell, so that the router does not stop on a closed pin again.

The ECO stage has not finished a run on R3. Both runs repaired slew (92 buffers in 77 nets)
and setup (to +0.5 ps in the repair's own view, on the extracted wires and wire-load estimates
for new nets)::

    [INFO RSZ-0094] Found 730 endpoints with setup violations.
        final |       0 |     132 |        2 |      5 |    53 |    +0.0% |    0.487 | ...
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0046] Found 46 endpoints with hold violations.

The first then inserted 50 hold buffers, routed 916 nets again and stopped in the router::

    [ERROR DRT-1231] Pin g_lane\[12\].u_lane.addend\[16\]$_DFF_P_/SI does not have access point

The second, with the neighbours cleared as well, spent over 35 minutes in the hold repair with
its log silent, and was stopped. The next attempt should repair on global-route estimates
after the incremental route is opened, as the placement-era stages do, and not on the SPEF.
