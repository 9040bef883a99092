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

- 6,869 hold buffers (cells rise from 64,393 to 72,425), most of them on scan inputs (the
  worst endpoint was ``u_ingress.g_entry[3].payload[314]/SI``, -80 ps). The chains are
  stitched by location without regard to the tree, so neighbours in a chain sit on leaves
  with different arrival times.
- One completion register lies 62.7 ps before the mean arrival of the port registers,
  outside the 58.8 ps window.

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

R1, routing at depth 4
----------------------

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
cut spacing of V3 and V4 among them. The route was still running when this state was
recorded, so it has no final count, GDS or sign-off run yet. It must be repeated at depth 2.
