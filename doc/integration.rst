Mahseer-ARE integration notes
=============================

Mahseer-ARE is delivered as one hardened block, ``mahseer_are``, on ASAP7 with the
seven-layer stack (M1 to M7). The chip places eight copies, one for each scale-up port. These
notes say what the top level must provide and what it can rely on. Ports and registers are
specified in the interface notes.

Outline and pins
----------------

The die is 174.96 um wide and 259.20 um tall (2:3), with the long edges west and east. The
outline is not frozen until RTL freeze is declared in the plan.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``rx_upd_*`` and ``rx_cpl_*``, 348 pins, gradient lane 0 at the north end
     - M4
   * - east
     - ``drn_req_*`` and ``drn_rsp_*``, 580 pins, accumulator 0 at the north end
     - M4
   * - south
     - register port, ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``, 121 pins
     - M5

The receive-layer interface has no flops in the channel. Its inputs land in flops and its
outputs leave flops inside the block, within 411 ps of the 1176 ps period, so the top level
has 765 ps for the channel in each direction. The drain port has 530 ps outside and the
register port 2.5 ns of its 5 ns period. All budgets count from the mean clock arrival at the
block's port registers.

Supply
------

The block has no M8 or M9. Its supply pins are its M7 straps, which the top level's M7 grid
continues, and its bump pads.

- M7 tracks lie at x = 0.016 + 0.064n um from the block's origin.
- A VDD bundle is centred on the M7 track nearest x = 12.5 + 50k um, and a VSS bundle on the
  track nearest x = 37.5 + 50k um (k = 0, 1, 2 and so on). Each bundle has twenty straps of
  0.544 um at a 0.64 um pitch (12.7 um in all).
- Bumps sit at (12.5 + 50i, 12.5 + 50j) um for VDD and (37.5 + 50i, 37.5 + 50j) um for VSS,
  each over a solid 16 um single-rail M7 pad drawn in the block. On the frozen outline there
  are 20 VDD and 15 VSS pads.

The block's own static drop is budgeted at the whole 3% (19 mV) from the pads, so the top
level's grid must hold its own drop to the pads outside that figure.

Clocks and resets
-----------------

``clk`` (850 MHz) and ``cfg_clk`` (200 MHz) are asynchronous to each other. Both enter at the
south edge. Both resets are asynchronous on assertion and are synchronized inside the block,
and their minimum lengths are in the interface notes. In scan test, ``test_mode`` takes the
reset synchronizers out of the paths, and eight chains run from ``scan_in[i]`` to
``scan_out[i]``, the last one crossing from ``cfg_clk`` to ``clk`` cells through a lockup latch.

Views
-----

The Makefile writes the hand-off views from the routed database: GDS, netlist, SPEF for each
corner, SDC for each mode, a LEF abstract, and Liberty timing models for SS, TT and FF, one
corner a session and from an SDC without a driving cell. None of them has been produced from a
routed database yet.
