Mahseer-ARE integration notes
=============================

Mahseer-ARE is delivered as one hardened block, ``mahseer_are``, on ASAP7 with the
seven-layer stack (M1 to M7). The chip places eight copies, one for each scale-up port. These
notes say what the top level must provide and what it can rely on. What the ports and
registers do is specified in the interface notes.

Outline and pins
----------------

The outline is frozen with the RTL (plan, RTL freeze). The die is 174.96 um wide and
259.20 um tall, with its origin at the lower left corner and the long edges west and east. The
core lies 2.16 um inside each edge (170.64 x 254.88 um).

Every copy is placed in R0. The M7 straps and the bump landing sites under Supply are fixed
from the block's origin, so a mirrored or rotated copy would put its bundles off the top
level's M7 tracks and its landing sites off the bumps. The origin of each copy must therefore
lie on the top level's M7 track grid and put the chip's bumps on the landing sites, which fixes
it modulo 50 um in x and y.

Signal pins are 0.024 um wide and 0.24 um deep, on M4 at the west and east edges and on M5 at
the south edge. The north edge has none. The LEF abstract gives every pin's place, and the
table gives their order along each edge (run F1; the database read-backs of runs F4n, F9, F10
and F12 find the same 348 pins on the west edge, 580 on the east and 121 on the south).

.. list-table::
   :header-rows: 1
   :widths: 10 8 62 8 12

   * - edge
     - layer
     - ports, in order
     - pins
     - span (um)
   * - west
     - M4
     - north to south: ``rx_upd_valid``, ``rx_upd_ready``, ``rx_upd_format``,
       ``rx_upd_scale[7:0]``, ``rx_upd_line[7:0]``, ``rx_upd_tag[22:0]``,
       ``rx_upd_grad[0]`` to ``rx_upd_grad[255]`` (gradient lane 0 at the north end)
     - 298
     - y = 257.05 to 38.89
   * - west
     - M4
     - north to south: ``rx_cpl_valid``, ``rx_cpl_ready``, ``rx_cpl_tag[22:0]``,
       ``rx_cpl_line[7:0]``, ``rx_cpl_count[15:0]``, ``rx_cpl_flag``
     - 50
     - y = 38.17 to 2.17
   * - east
     - M4
     - north to south: ``drn_req_valid``, ``drn_req_ready``, ``drn_req_line[7:0]``,
       ``drn_req_clear``, ``drn_req_min_count[15:0]``, ``drn_req_id[6:0]``
     - 34
     - y = 257.05 to 242.51
   * - east
     - M4
     - north to south: ``drn_rsp_valid``, ``drn_rsp_ready``, ``drn_rsp_scale[7:0]``,
       ``drn_rsp_count[15:0]``, ``drn_rsp_id[6:0]``, ``drn_rsp_complete``, ``drn_rsp_data[0]``
       to ``drn_rsp_data[511]`` (accumulator 0 at the north end)
     - 546
     - y = 242.08 to 2.17
   * - south
     - M5
     - west to east: ``scan_in[0:7]``, ``scan_en``, ``test_mode``, ``rst_n``, ``cfg_rst_n``,
       ``cfg_clk``, ``cfg_req``, ``cfg_ack``, ``cfg_write``, ``cfg_addr[0:31]``, ``clk``,
       ``cfg_wdata[0:31]``, ``cfg_rdata[0:31]``, ``scan_out[0:7]``
     - 121
     - x = 2.17 to 172.81

Port budgets
------------

The receive-layer interface has no flops in the channel. Its inputs land in flops and its
outputs leave flops inside the block, so the top level has the time outside the block in each
direction for its own launch or capture and the channel.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the block
   * - ``rx_upd_*`` and ``rx_cpl_*``
     - ``clk``
     - 765 ps of 1176 ps
   * - ``drn_req_*`` and ``drn_rsp_*``
     - ``clk``
     - 530 ps
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 2.5 ns of 5 ns
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out``
     - ``clk``
     - 588 ps
   * - ``cfg_rst_n``, ``scan_in[7]``
     - ``cfg_clk``
     - 2.5 ns

The budgets do not count from the clock pins. Each counts from the clock edge as it reaches the
block's registers: the constraints give every port delay the clock pin of the register whose
arrival is nearest the mean arrival of all registers of that clock. In runs F10 and F12 that
mean, without derates (``make clock-arrivals``), lies 415.7 ps after the edge at ``clk`` at SS,
315.9 ps at TT and 259.6 ps at FF, and 107.0, 81.8 and 67.4 ps after the edge at ``cfg_clk``.
The registers on port paths lie within 58.8 ps (5% of the period) of the mean at every corner,
at most 48.0 ps at SS in runs F10 and F12 (sign-off's clocks check). The top level's clock tree
should therefore deliver the chip's edge to each copy's clock pins that much earlier than to
its own registers at the far end of the channel. The Liberty models give the same figures for
each pin against the block's clock pins.

Supply
------

The block has no M8 or M9. Its supply pins are its M7 straps, which the top level's M7 grid
continues. The straps are grouped into single-rail bundles, and the chip's bumps land on the
bundles themselves. The block draws no M7 pad and no M7 shape wider than 0.64 um, the kit's
limit for M7.

- M7 tracks lie at x = 0.016 + 0.064n um from the block's origin.
- A VDD bundle is centred on the M7 track nearest x = 12.5 + 50k um, and a VSS bundle on the
  track nearest x = 37.5 + 50k um (k = 0, 1, 2 and so on). Each bundle has twenty straps of
  0.544 um at a 0.64 um pitch (12.7 um in all), and every strap runs the full height of the
  core.
- Bumps sit at (12.5 + 50i, 12.5 + 50j) um for VDD and (37.5 + 50i, 37.5 + 50j) um for VSS.
  A bump site is a landing site where its bundle is drawn and its row lies inside the core.
  On the frozen outline there are 20 VDD and 15 VSS landing sites.

.. list-table::
   :header-rows: 1

   * - rail
     - bundle centres (x)
     - landing rows (y)
   * - VDD
     - 12.496, 62.480, 112.528 and 162.512 um (tracks 195, 976, 1758 and 2539)
     - 12.5, 62.5, 112.5, 162.5 and 212.5 um
   * - VSS
     - 37.520, 87.504 and 137.488 um (tracks 586, 1367 and 2148)
     - 37.5, 87.5, 137.5, 187.5 and 237.5 um

Because 50 um is not a whole number of tracks, the bundles are 49.984 or 50.048 um apart. The
top level places each copy with its origin on its own M7 track grid (x a multiple of 0.064 um)
and continues the straps on the tracks in the table, not on a 50 um pitch of its own.

The top level must land every bump on all twenty straps of the bundle below it, at the site's
row. The reduced stack has no cut above V6, so the cut and pad layer that carry a bump onto the
M7 straps are the chip team's, and the kit as reduced gives no rule for them. The block's drop
is analysed with one feed point on each strap at that row, 700 points in all.

The block's own static drop is budgeted at the whole 3% of its rail (18.9 mV at 0.63 V),
measured from those landings. The top level must keep its own drop, through the bumps, the
pad layer, the landing cuts and its grid, outside that figure.

Clocks and resets
-----------------

``clk`` (850 MHz, 1176 ps) and ``cfg_clk`` (200 MHz, 5 ns) are asynchronous to each other. Both
enter on M5 at the south edge. The block is closed with 35 ps of setup and 8 ps of hold
uncertainty on both, and the top level's clocks must stay within those. The insertion delay
from the clock pin to the registers is, over all registers and without derates (runs F10 and
F12, which agree to the last digit, ``make clock-arrivals``):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 377 to 476 ps
     - 287 to 364 ps
     - 236 to 300 ps
   * - ``cfg_clk``
     - 102 to 110 ps
     - 78 to 85 ps
     - 64 to 71 ps

Both resets are active low. Each asserts asynchronously and is synchronized, on assertion and
on release, in every domain that it resets. No port accepts a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 16 cycles of ``clk``
     - every update, drain, completion and response in the block, every line, the random state,
       the counters and ``STATUS``
   * - ``cfg_rst_n``
     - 8 cycles of ``cfg_clk`` and 16 cycles of ``clk``
     - the register-port handshake on both sides of the crossing

A core reset alone drops ``rx_upd_ready`` and ``drn_req_ready`` within 4 edges of ``clk``, and
``rx_cpl_valid`` and ``drn_rsp_valid`` by the same time. It discards every update and drain
accepted before it. Completions and responses transferred before the valids fall are true
ones, and none follows for the rest. The readys rise within 10 edges of ``clk`` after ``rst_n``
rises, and a beat offered in the first cycle in which a ready is high is served normally. A
core reset does not touch the register-port handshake.

A register-port reset alone ends any access in progress, and a write in progress may or may not
have taken effect. ``cfg_ack`` is low once three edges of ``cfg_clk`` have passed since
``cfg_rst_n`` fell, although an access that the ``clk`` side had already finished can still
raise it before then. The reset does not touch the core, its traffic or its registers.

What becomes of a register access that meets either reset, and how soon ``cfg_ack`` rises
after each, is given in the interface notes (section Resets).

The two resets may be asserted and released in any order and at any time. Once both have been
released, the block behaves as after a power-up reset.

Scan
----

``scan_en`` and ``test_mode`` must be tied to 0 in functional operation. In scan test
``test_mode`` is 1, which takes the reset synchronizers out of the reset paths, so that
``rst_n`` and ``cfg_rst_n`` act directly, and the tester holds both resets high while it shifts.
``scan_en`` at 1 shifts. It is also the test enable of every clock gate, so every register is
clocked during shift. The shift constraints run both clocks at 100 MHz (10 ns).

Every flop is scanned except the flops of the reset synchronizers and the first stage of each
synchronizer. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Each flop hands on its
inverted output, so a chain of odd length inverts the data (runs F4n, F9, F10 and F12):

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - clocks
     - ``scan_out`` inverted
   * - 0 and 1
     - 1,136 each
     - ``clk``
     - no
   * - 2 to 6
     - 1,135 each
     - ``clk``
     - yes
   * - 7
     - 1,135
     - 100 ``cfg_clk`` flops, the lockup latch ``scan_lockup_7``, then 1,035 ``clk`` flops
     - yes

The lockup latch (``DLLx1``) is clocked by ``cfg_clk`` and open while it is low, so chain 7
shifts with both clocks pulsed together, as the scan-shift simulation of the final netlist
drives them. The chains hold 9,082 flops in runs F4n, F9, F10 and F12, and the scan-shift
simulation of each one's final netlist compares 9,230 bits over the eight chains without a
mismatch. Only shift has constraints of its own, and capture is timed only as functional
operation.

Views
-----

``make views VIEW_RUN=name`` writes the hand-off views from the final routed database into
``build/flow/views``, reads each back once and fails if a read-back fails or cannot run. Every
view names the run and the commit that wrote it, and a README there lists each file with its
checksum. All views are on the reduced stack (M1 to M7).

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - view
     - file
     - made from
     - read back
   * - routed database
     - ``mahseer_are.odb``
     - the final database, with a ``view_run`` property
     - in a fresh session: run, outline, pins by edge and layer, M7 straps
   * - GDS
     - ``mahseer_are.gds``
     - the final GDS, the run and commit as library name
     - no shape above M7 and no via above V6
   * - netlist
     - ``mahseer_are.v``
     - the final netlist with the scan chains and clock trees, without fill and taps
     - scan shift through all eight chains in simulation
   * - SPEF
     - ``mahseer_are_SS.spef``, ``_TT``, ``_FF``
     - the final extraction with the reduced rules, one set of rules for all corners
     - on the netlist: every name found, every loaded net annotated
   * - SDC
     - ``mahseer_are_func.sdc``, ``_shift.sdc``
     - the signed-off constraints of each mode, with the register that the port delays count
       from written in by name (chosen at TT)
     - on the netlist: every name found, every input delayed, every register clocked
   * - LEF
     - ``mahseer_are.lef``
     - the final database: outline, signal pins, the M7 straps as ``VDD`` and ``VSS`` pins,
       obstructions on M1 to M7 over the whole outline except at the pins
     - ``read_lef`` in a fresh session: size, pins by edge and layer, straps, no layer above M7,
       every signal pin open from its edge
   * - Liberty
     - ``mahseer_are_SS.lib``, ``_TT``, ``_FF``
     - the final database and that corner's SPEF, functional constraints without driving
       cells, one session for each corner
     - in OpenSTA, against the block's own timing at the same corner: setup and hold within
       1 ps, clock-to-output within 10 ps, no pin or arc missing

The SRAM macros have only typical views, so every figure through a macro is an estimate at SS
and FF, in the models and in any timing of the netlist and SPEF. The abstract carries no
antenna figures, so the top level's antenna check does not see the gates behind the block's
input pins.

The models hold the timing of their corner without on-chip variation. The writer ignores the
derates, so a model agrees with the block's own timing without derates and is optimistic
against the signed-off 5% OCV. Each output also has one table, from its latest path, so its
earliest clock-to-output is missing. The top level must add these margins, which are largest at
SS (run F1; the run record of the hand-off views gives them for four pins at each corner):

.. list-table::
   :header-rows: 1

   * - figure
     - model against the block with OCV, SS
   * - setup and hold of a receive-layer input (``rx_upd_grad[0]``)
     - 25 ps optimistic
   * - setup and hold of a register-port input (``cfg_wdata[0]``)
     - 7 ps optimistic
   * - latest clock-to-output (``rx_cpl_tag[0]``, ``drn_rsp_data[0]``)
     - 24 to 26 ps early
   * - earliest clock-to-output, for hold at the receiving flops
     - 40 to 42 ps late; without OCV 10 to 26 ps over all outputs

The path from ``cfg_rst_n`` into the ``clk`` side of the register-port handshake is bounded in
the block by a set_max_delay of one ``clk`` period after its input delay. No model arc can
carry that bound.

In shift mode OpenSTA passes no clock edge through a clock gate whose test enable is held at 1,
so with the shift constraints it leaves the registers behind the gates, and the scan outputs
they drive, untimed (13,638 endpoints in runs F4n, F9, F10 and F12). Sign-off times them
itself.

Known limits
------------

The block is not signed off. Release 1.1 goes out from run F12: F8's routed database (the
present clock tree), repaired by the ECO stage and routed again in full (F9), then through the
Vt-swap stage, filled and extracted. Sign-off ends SIGNOFF OPEN on it, with these items open
and listed in its pending list with their figures and causes:

- The routing leaves 47 violations in the centre strip, 6 of them shorts; LVS finds 5 shorts,
  and the kit's deck one M2 corner-spacing error there. The GDS is therefore not clean, and the
  shorted nets (among them four select nets of the capture mux and four SRAM read-data bits)
  make the silicon function differ from the netlist.
- Release 1.1's register port can raise ``cfg_ack`` for a read with ``cfg_rdata`` 0, or turn
  ``cfg_rdata`` to 0 while ``cfg_ack`` is still high, when ``cfg_rst_n`` falls in the last two
  ``cfg_clk`` cycles before the acknowledge. A top level that asserts ``cfg_rst_n`` alone must
  discard a read that meets it. The present RTL mends this (the read data register has no
  reset). It has no release yet: its last finished layout, run F14, misses setup by 11.6 ps at
  SS, the slew limit at 10 pins and the clock slew limits at one clock pin (README).

Timing meets at every corner and in both modes. Setup is +6.8 ps at SS, and every output meets
its budget; the input paths were not read out on their own. Hold is +11.8, +10.2 and
+6.2 ps at SS, TT and FF. The Vt-swap stage kept 6 ps of hold margin at FF in its own
timing, for a top level that times the eight copies flat, where a block's hold can read a few
picoseconds worse than alone; a top level that finds more than that at a block's short paths
should report them. 37 cells are the kit's RVT cells, so the top level's own timing and LVS
must load the RVT library beside the LVT and SLVT ones. No signal pin exceeds the slew limit
(worst 302.5 ps at SS). The clock trees meet the SDC's 80 ps clock-path limit at every pin
(worst 66.4 ps at SS), the clock pins meet 60 ps at TT (44.6 ps), and the port registers lie
within 48.0 ps of the mean arrival at SS (window 58.8 ps). Parasitics, power, the IR drop (VDD
2.69%, VSS 1.66%), equivalence and the bench pass on F12.

The views were written from F12 and all read back (the views record). They are the views of
release 1.1, from a database that is not signed off. The port timing and clock arrivals that
these notes give are F12's, which equal F10's.
