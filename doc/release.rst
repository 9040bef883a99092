Mahseer-ARE release 1.0
=======================

**Release 1.0 is not signed off.** The final run's ``signoff run`` ends in
**[final run: verdict]**, and every miss stands under Open items with its figure.

Mahseer-ARE is the block-scaled FP8 gradient reduction engine of one scale-up port, hardened
as one flat block, ``mahseer_are``, on ASAP7 with the seven-layer stack (M1 to M7) at 850 MHz,
with 12 SRAM macros. The chip places eight copies. Placing them is described in the
integration notes, and what the ports and registers do in the interface notes.

Marked fields (**[final run: ...]**) are filled from the final run when the release is cut.

Release
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - **[final run: release commit]**
   * - run that made the views
     - **[final run: run name]**
   * - RTL
     - frozen at be03372, every change since recorded in the plan (RTL freeze)
   * - outline
     - 174.96 x 259.20 um, frozen with the RTL
   * - tools
     - OpenROAD 26Q2, OpenSTA 3.1.0, Yosys, KLayout, the ASAP7 kit reduced to M1 to M7

Views
-----

``make views VIEW_RUN=name`` writes these from the final database and reads each back once.
Each names the run and the commit, and the README beside them gives every checksum.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - read-back
   * - routed database
     - ``mahseer_are.odb`` (rebuilt by the Makefile, not committed)
     - **[final run: result]**
   * - GDS
     - ``mahseer_are.gds``
     - **[final run: result]**
   * - netlist with scan chains and clock trees
     - ``mahseer_are.v``
     - **[final run: result]**
   * - parasitics
     - ``mahseer_are_SS.spef``, ``_TT``, ``_FF``
     - **[final run: result]**
   * - constraints
     - ``mahseer_are_func.sdc``, ``mahseer_are_shift.sdc``
     - **[final run: result]**
   * - abstract
     - ``mahseer_are.lef``
     - **[final run: result]**
   * - timing models
     - ``mahseer_are_SS.lib``, ``_TT``, ``_FF``
     - **[final run: worst differences from the block at each corner]**

The SRAM macros have typical views only, so every figure through a macro is an estimate at SS
and FF. The timing models carry no on-chip variation and give each output's latest
clock-to-output only. The integration notes give the margins that the top level adds for both.

Figures
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - final run
   * - setup at SS, 5% OCV, 35 ps uncertainty
     - 0 ps at 1176 ps
     - **[final run]**
   * - hold, 8 ps uncertainty, both modes
     - 0 ps
     - **[final run]**
   * - port registers from the mean arrival
     - 58.8 ps
     - **[final run]**
   * - clock-pin slew at TT
     - 60 ps
     - **[final run]**
   * - updates a cycle, without and with drains
     - 0.99 and 0.92
     - **[final run]**
   * - update-to-completion latency
     - 10 cycles
     - **[final run]**
   * - cells
     - the plan's size
     - **[final run]**
   * - SLVT share
     - 32%
     - **[final run]**
   * - static IR drop on each rail
     - 3%
     - **[final run]**
   * - layers
     - M1 to M7
     - **[final run]**
   * - kit DRC and LVS
     - clean
     - **[final run]**
   * - coverage, mutants, gate-level simulation, equivalence
     - as the sign-off configuration sets them
     - **[final run]**
   * - scan shift through the eight chains
     - no wrong bit
     - **[final run]**

Open items
----------

The rows of the sign-off's pending list at the release commit: **[final run: pending rows]**.

At run F1, which is not the final run, they were kit DRC at the 16 um M7 bump pads and one M2
spacing, 28 routing faults with 4 LVS shorts, setup at SS (-101.4 ps), hold at one to five scan
inputs (-20 to -26 ps), clock-pin slew at ten drain registers (143.7 ps at TT), slew at 155 pins
at SS, 16 nets without parasitics, and power and IR drop not measured on the layout.
