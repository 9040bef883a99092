Clock tree and routing runs
===========================

C1, clock trees on P4
---------------------

The trees for ``clk`` and ``cfg_clk`` were built from the south, with the macros hung on the
register tree. After the tree the SDC was read again with the tree built, and timing was
repaired at SS for setup and at FF for hold::

    [INFO RSZ-0046] Found 3965 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6869 hold buffers.
    worst slack max 1.29
    worst slack min 10.74
    port skew clk: 2525 of 8905 registers on port paths, worst -62.7 ps from the mean 408.1 ps
    at u_accumulate.g_completion[4].entry[37]$_DFFE_PP_/CLK (window 58.8 ps)

Setup holds at +1.3 ps and hold at +10.7 ps, but two things are not acceptable yet:

- 6,869 hold buffers (cells rise from 64,393 to 72,425). The worst endpoint was a scan
  input (``u_ingress.g_entry[3].payload[314]/SI``, -80 ps), but the chains were already
  ordered by leaf in this run, and C2 below shows that the buffers follow the tree's skew.
- One completion register lies 62.7 ps before the mean arrival of the port registers,
  outside the 58.8 ps window.

C2, clock trees on P4 with the port window
------------------------------------------

The hold buffers of C1 were counted by what they drive, on the C1 database:

.. list-table::
   :header-rows: 1

   * - load of the buffer
     - buffers
   * - another hold buffer (chains of two or more)
     - 1,282
   * - a scan input
     - 536
   * - fed from an input port
     - 406
   * - logic between registers, and macro data inputs
     - the rest, about 4,600

So most of them are on functional paths. The clock arrivals at the 8,905 ``clk`` registers
at SS spread from 335 to 468 ps (mean 408 ps). 7,733 registers sit behind clock gates, at 8
to 14 buffers from the root, and the builder balances the gated branches only coarsely::

     192.96 source latency u_accumulate.written_data[173]$_DFF_P_/CLK
    -290.33 target latency u_accumulate.operand3_data[173]$_DFF_P_/CLK
    -113.14 hold skew                                  (FF)

Two builder settings were tried on the same placement, and neither was kept:

.. list-table::
   :header-rows: 1

   * - tree
     - setup skew at SS
     - worst clock-pin slew
   * - clusters of 16 within 40 um (C1)
     - 278.6 ps
     - 70.3 ps
   * - the same with ``-balance_levels``
     - 278.6 ps, the same tree
     - 70.3 ps
   * - clusters of 30 within 60 um, with or without ``-balance_levels``
     - 326.4 ps
     - 103.0 ps

C2 keeps the C1 tree and adds a step for the port window. Each leaf net gets one buffer in
front of its port registers that lie more than 43.8 ps (the window less a 15 ps guard for the
routed wires) before the mean. Two leaf nets needed one::

    port window clk: 2 leaf nets delayed, 0 registers more than 43.8 ps late
    port skew clk: 2525 of 8905 registers on port paths, worst -40.4 ps from the mean 408.2 ps

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - hold buffers
     - worst port register
     - area
   * - C1
     - +1.3
     - +10.7
     - 6,869
     - -62.7 ps
     - 22,654 um2
   * - C2
     - +1.3
     - +10.7
     - 6,871
     - -40.4 ps
     - 22,654 um2

Global routing of C2 finished without overflow, at setup +0.3 ps and hold +10.0 ps with 356
more hold buffers (72,865 cells). Its detailed route was stopped at the start, for C3.

C3, gated branches balanced
---------------------------

The mean arrival of each gate's registers shows where the spread comes from. The large gates
(573 registers and more) take their clock at about 200 ps and add about 200 ps below. The
small ones (34 registers behind a lane's stage gate, 48 behind a completion entry's gate) add
about 80 ps below, and the builder hangs them anywhere from 253 to 388 ps::

      n  gate                                        gate clock  registers (ps)
    573  u_accumulate.u_stage4_gate.u_cell                 219   409 to 443
     48  u_accumulate.g_completion[7].u_gate.u_cell        254   340 to 343
     48  u_accumulate.g_completion[5].u_gate.u_cell        339   429 to 433
     34  g_lane[25].u_lane.u_stage4_gate.u_cell            388   467 to 468
     34  g_lane[22].u_lane.u_stage4_gate.u_cell            285   373 to 377

A new step in the tree stage moves each gate toward the mean of all registers. A gate whose
registers arrive more than 12 ps early gets BUFx2 stages in front of its clock pin, about
18 ps each, and one that arrives more than 12 ps late is moved up the tree by a level. Four
rounds::

    gate balance clk: mean 408.1 ps, 29 gates delayed, 36 raised
    gate balance clk: mean 412.3 ps, 5 gates delayed, 29 raised
    gate balance clk: mean 414.2 ps, 4 gates delayed, 8 raised
    gate balance clk: mean 413.7 ps, 13 gates delayed, 11 raised
    [INFO RSZ-0046] Found 3850 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1996 hold buffers.

The repair's own count is not the number of cells it added: the database holds 5,628
instances named ``hold*`` after this run, against 6,869 after C1 (where the two counts
agree), and the placer's cell count rises by 5,634 during the repair. We count from the
database. Of the 5,628, about 650 drive scan inputs, 405 follow input ports and about 150
drive macro data inputs, which need about 50 ps of hold; the rest sit on short paths
between registers, where the skew left at FF and the 15 ps repair margin add up.

.. list-table::
   :header-rows: 1

   * - run
     - register arrivals at SS
     - standard deviation
     - hold buffers
     - setup (ps)
     - hold (ps)
     - worst port register
   * - C2
     - 335 to 468 ps
     - 23.5 ps
     - 6,871
     - +1.3
     - +10.7
     - -40.4 ps
   * - C3 probe (4 threads)
     - 390 to 450 ps (the balance applied to the C2 database)
     - 8.7 ps
     - 5,628
     - +1.3
     - +7.8
     - +23.6 ps

The port window step finds nothing to do after the balance. C3 was run at 4 threads as a
probe; the flow's run at 8 threads follows.

Global-route probe on P3
------------------------

With ten rip-up rounds the global router left 709 overflows (441 on M6, 145 on M4), 528 of
the 620 congested boxes over the two macro columns. That is where the lane addends and the
drain response cross the columns on M6 beside the straps. A route of 50 rounds was stopped
after 26. Detailed routing has not been started.

Scan shift on C1
----------------

The netlist of C1 (written without taps and fill) was simulated with
``scripts/scan_shift/scan_shift.tcl`` against the chain order of the stitch stage::

    chain 7: 1122 flops, 0 mismatches
    SCAN SHIFT PASS: 9122 bits compared over 8 chains

So the eight chains, the inverting scan flops and the lockup latch of chain 7 shift as
stitched, after the tree and the hold buffers.

R1, routing at ``INGRESS_DEPTH`` 4
----------------------------------

The clock trees and routing stages were first taken on P3, before the depth changed. With
the layer adjustments opened on the vertical layers of the centre strip (M3 0.05, M5 and M7
0), where the 512-bit buses run north to south, global routing finished with no overflow
after 12 extra rounds, and timing at global route was met (setup -0.0 ps, hold 0.0 ps). The
first detailed route was slow to converge::

    [INFO DRT-0199]   Number of violations = 43716.
    [INFO DRT-0199]   Number of violations = 18034.
    [INFO DRT-0199]   Number of violations = 7436.
    [INFO DRT-0199]   Number of violations = 2889.

The 2,889 left after eight rounds are spacing and end-of-line faults spread over M2 to M5, the
cut spacing of V3 and V4 among them. The route ran on for 30 rounds, and its reports every
five rounds give the rest of the curve:

.. list-table::
   :header-rows: 1

   * - after round
     - 5
     - 10
     - 15
     - 20
     - 25
     - 30
   * - violations
     - 4,167
     - 1,417
     - 466
     - 220
     - 648
     - 172
   * - report written
     - 10:17
     - 10:37
     - 11:10
     - 11:51
     - 12:37
     - 13:50

After round 30 the 172 lay in one area, x = 90 to 130 um and y = 100 to 170 um, the middle
of the centre strip and the pin edge of column A, on M3 to M6 (48 on M3, 40 on M6). The run
was then stopped. From here on the routing stage stops after 15 rounds.

R2 and R3, routing at ``INGRESS_DEPTH`` 2 with two strip widths
---------------------------------------------------------------

R2 routed C3 as it stands, with the centre strip 29.8 um wide, in 15 rounds at 8 threads.
R3 is the same flow with the strip at 38.0 um, taken from the west band (column A moves
8 um west). It ran in a copy of the checkout, at 4 threads to global route and 6 for the
router. Both stop after 15 rounds:

.. list-table::
   :header-rows: 1

   * - after round
     - 0
     - 1
     - 3
     - 5
     - 8
     - 10
     - 12
     - 15
   * - R2, strip 29.8 um
     - 42,794
     - 18,140
     - 7,672
     - 4,324
     - 2,689
     - 1,171
     - 671
     - 264
   * - R3, strip 38.0 um
     - 39,008
     - 14,019
     - 3,464
     - 1,234
     - 445
     - 248
     - 96
     - 28

In R2 the faults left are end-of-line keep-outs (77), shorts (60) and corner spacing (55),
mostly on M3 and M5, and 141 of the 264 lie in one 20 um box at x = 80 to 100 um and
y = 100 to 120 um, at the pin edge of column A. R3's 28 are metal and corner spacing near
the same edge. So the strip's width was what slowed the router, and the 38 um strip is
taken into the flow.

After extraction both miss timing:

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - worst port register
     - faults left
   * - R2
     - -82.0
     - -2,296
     - -27.2
     - +55.9 ps
     - 264
   * - R3
     - -101.4
     - -22,034
     - -28.6
     - +54.4 ps
     - 28

R3's worst setup path runs from ``u_ingress.stage2_line[0]`` through a fanout tree of four
levels (39, 31, 53 and 65 loads) into ``u_accumulate.operand3_scale``, where the extracted
wires add about 100 ps to what global routing estimated. About 160 pins also exceed the slew
limit (up to 428 ps against 320 ps). The worst hold path is a scan input into
``u_accumulate.written_count``, whose gate branch arrives 62 ps after the mean at FF while the
balance was made at SS. The ECO stage now repairs slew, setup and hold on the extracted wires,
and routes again the nets of what the router left.
