Placement runs
==============

P1, first real RTL at ``INGRESS_DEPTH`` 4
-----------------------------------------

Global placement in routability mode gave a worst slack of -1,508 ps and TNS of -916 ns. Two
causes were found. The ``cfg_rst_n`` input delay (2.5 ns) was counted inside its one-period
crossing bound, which alone gave -1,336 ps. That was a constraint error, and the bound is now
the input delay plus one ``clk`` period. Routability mode also inflated cells by 16 to 27%,
and with the constraint fixed it still gave -361 ps against -169 ps without it. It is now off,
and congestion is judged with a global-route probe instead.

P2, the same netlist repaired
-----------------------------

The repaired placement reached -156 ps. The repair report showed ``scan_en`` unbuffered::

    g_bank[0].u_bank.live[40]$_SDFF_PP0_/SE  320.00 105748.14 -105428.14 (VIOLATED)

``repair_design`` skips a net held constant by case analysis, so the 9,944 scan enable pins
hung on one port. The repair stage now lifts the case analysis on ``scan_en`` and
``test_mode`` while it buffers them. The only failing path left was the chain 7 lockup latch
into a ``clk`` scan cell, timed in functional mode, which ``func.sdc`` now bounds like the
register-port crossings.

P3, RTL restructured for the S4 loop
------------------------------------

On the RTL of 07:16 the loop missed by 71 ps::

    Startpoint: u_accumulate.result_incremented$_DFF_P_
    Endpoint: u_accumulate.write_data[398]$_DFF_P_
                                 -71.4   slack (VIOLATED)

The path spent about 420 ps in an unbalanced chain of OR gates (the 32-lane overflow), after
the addend choice between the B and B + 1 alignments. The RTL now adds both alignments in
parallel (about 2,700 cells), makes the block overflow the last select into the operand
register, registers only the issued entry's index in S1 and selects its payload in S2, and
steps the random state one cycle after a landing.

.. list-table::
   :header-rows: 1

   * - run
     - worst slack
     - TNS
     - worst path
   * - P2
     - -156 ps
     - -594 ps
     - S4 loop and the lockup latch
   * - RTL of 07:16
     - -71 ps
     - -18.5 ns
     - S4 loop
   * - P3
     - +0.11 ps
     - 0
     - S4 loop (``operand4_data`` to ``operand4_data``)

P4, ``INGRESS_DEPTH`` 2
-----------------------

``INGRESS_DEPTH`` 2 is the setting nearest 48,000 cells (63,956 against 65,926 at ``INGRESS_DEPTH`` 4).
Placed with the same scripts, setup is met with +8.6 ps, hold with +2.9 ps (ideal clocks),
and every port budget is met. 50% utilization after repair, 8.9% SLVT.
