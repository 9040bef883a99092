Mahseer-ARE plan
================

Mahseer-ARE is the block-scaled FP8 gradient reduction engine of one scale-up port. It is one
flat hardened block, ``mahseer_are``, on ASAP7 with the seven-layer stack (M1 to M7), clocked at
850 MHz (1.176 ns). The chip places eight copies. What the ports and registers do is specified
in the interface notes. This plan fixes the units, pipeline, scheduler, memories, clocks,
floorplan and power grid, and derives the main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - contents
   * - ``ingress_scheduler``
     - ingress entries with their random state, in-flight table, bank port rules, drain
       request queue and arbitration, completion and response credits
   * - ``decode_align_lane`` (32)
     - FP8 decode, exponent and scale arithmetic, alignment to B and B + 1, stochastic
       rounding
   * - ``accumulate_rescale``
     - operand select with forwarding, 32 adders, block-wide overflow, one-bit rescale, scale,
       count and status update, R4 and R5, write-back, completion buffer and output register
   * - ``bank`` (4)
     - two ``sram_64x256`` and one ``sram_64x28``, read and write port control, live flops
   * - ``drain_port``
     - drain request entries, response buffer (2 entries) and output register
   * - ``register_port``
     - ``cfg_clk`` capture and read-data registers, handshake synchronizers, registers and
       counters in the ``clk`` domain
   * - wrappers
     - ``sram_64x256``, ``sram_64x28``, ``clock_gate``, ``sync_bit``, ``reset_sync``

Line address bits [1:0] select the bank and bits [7:2] the row. A line is 512 accumulator bits
over the bank's two 64x256 macros (lanes 0 to 15 in the low macro, 16 to 31 in the high one)
and 28 bits of metadata in its 64x28 (block scale [7:0], count [23:8], status [27:24]). A flop
per line (256 in all) says whether the line is live, so a reset or a clear empties lines
without touching the memories.

Update pipeline
---------------

One update issues per cycle. Update k issued in cycle c is in stage S1 in cycle c.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - Q
     - the beat lands in a free ingress entry at the accepting edge; the random state steps
       and its new value is stored with the entry
   * - S1
     - the scheduler issues the entry (at the earliest in the cycle after it landed) and,
       unless the update is forwarded, presents the read of data and metadata to its bank;
       only the issued entry's index is registered, and the entry stays held until the end of
       S2
   * - S2
     - memory access; the entry's payload (gradients, scale, format, tag, random state) is
       selected by the registered index and the lanes decode it; read data, metadata and the
       line's live flop are captured at the end of the cycle (or the forwarded line, see below)
   * - S3
     - the lanes align to the base scale B and to B + 1 and round stochastically
   * - S4
     - two adders per lane (operand plus the B addend and plus the B + 1 addend), the choice
       between them, overflow OR over the lanes, rescale select, scale, count and status
       update, into R4
   * - S5
     - R4 is the write data presented to the bank (cycle c + 4); the completion enters the
       completion buffer; R5 takes R4 at the end of the cycle and holds the written line in
       cycle c + 5
   * - C
     - the completion buffer loads the output register, and ``rx_cpl_valid`` rises

Same-line forwarding
^^^^^^^^^^^^^^^^^^^^

Take update j to the same line as k, issued in cycle c + g, with k the latest update to that line
issued before j. Same-line hazards are resolved without stalls:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - gap g
     - operand of j
   * - 1
     - j's S4 operand register loads k's S4 result at the end of cycle c + 3, the same value
       that R4 takes; this is the one-cycle loop
   * - 2
     - j's S4 operand register loads R4 at the end of cycle c + 4
   * - 3
     - j's S2 capture loads R4 at the end of cycle c + 4
   * - 4
     - j's S2 capture loads R5 at the end of cycle c + 5
   * - 5 or more
     - j reads the memory, which k wrote at the end of cycle c + 4

A forwarded update (g from 1 to 4) presents no read, so it needs no bank port at issue, and its
operand is always live. The gap is found at issue by comparing the line with the in-flight
table (updates issued in the four cycles before).

Base scale
^^^^^^^^^^

S3 aligns to a base scale B and to B + 1. For g of 2 or more, B is the exact scale of j's
operand: R4's scale for g = 2, the captured scale for g = 3 to 5 or more, and the empty-line
scale if the captured live flop is 0. For g = 1, k's result is not known in S3, so B is the
scale of k's own operand (R4's scale if k was itself forwarded at gap 1, else k's captured
operand scale). In S4, j's addends are the B alignment if its operand's scale equals B, and the
B + 1 alignment if it is B + 1, which happens only when k rescaled. No other case can occur,
and an assertion checks it.

The S4 loop runs from the operand register through the 16-bit adds, the choice between the
B and B + 1 sums, the 32-lane overflow OR and the rescale select (fanout 512) back to the
operand register and R4. Adding both alignments in parallel takes the addend choice out of
the loop's head, for about 2,700 cells.

Scheduler
---------

Ingress entries
^^^^^^^^^^^^^^^

The ingress buffer has ``INGRESS_DEPTH`` + 4 entries of one update each. The requirement plans
it at four updates and accepts two to six. The delivered ``INGRESS_DEPTH`` of 2 gives six
entries, the top of that range, and it is the only setting inside it, since 3 to 6 give 7 to 10
entries. ``INGRESS_DEPTH`` sets the size, and the four further entries keep enough updates in
view that one of them can issue while another bank is written. A buffer of only two entries
would run at 0.8 updates a cycle on lines in sequence, and one of four at about 0.98 on random
lines, below the targets.

``rx_upd_ready`` for the next cycle is high when, after this cycle's landing and issue, at
least one entry is free. An issued entry is freed at the end of its S2. The random state
steps in the cycle after a landing, from a pending bit, so that ``rx_upd_valid`` drives a
single flop, and the landed entry takes the stepped state with it. It is registered and uses no input of the same cycle but
``rx_upd_valid``. The drain request queue has two entries and the same rule for
``drn_req_ready``.

Every update entry and drain request carries its age, kept as an age matrix over all entries.
An update and a drain accepted at the same edge are ordered with the drain older.

The eight completion entries and the two response entries do not include the output
registers, which load only from their buffers, so up to nine completions and three responses
can wait while a ready is low. An update owes a completion entry from its issue until its
completion enters the buffer at the end of S5, and the entry's credit returns one cycle after
it leaves the buffer. A drain owes a response entry during its S2, at the end of which its
response enters the response buffer. The live flop of a line is set by the write at the end
of S5.

Bank ports
^^^^^^^^^^

Each bank has one port, so a bank gives one read or one write in a cycle. The write of an
update issued in cycle c takes its bank's port in cycle c + 4 and has priority over every read.
At most one update issues in a cycle, so at most one write lands in a cycle.

Issue rules
^^^^^^^^^^^

In each cycle, from the state at the start of the cycle:

1. An update entry is a candidate when it landed in an earlier cycle and a completion entry is
   free for it (eight entries, less those held and those owed to updates in flight). The head of
   the drain queue is a candidate when a response entry is free (two, less those held and owed).
   An entry that is not a candidate blocks nothing.
2. In each bank, only the oldest candidate to that bank may issue. This keeps updates to a line
   in acceptance order, lets a drain pass no older candidate of its bank, and bounds every
   wait. A drain does pass an older update of its bank, even one of its own line, when that
   update is not a candidate because the completion entries are full.
3. That oldest candidate issues when its bank port is free in this cycle. A forwarded update
   needs no port. A drain also needs no update to its line in flight (issued in the four cycles
   before), so that it reads the line after a whole number of updates.
4. Of the updates that may issue, the oldest issues. A drain that may issue issues in the same
   cycle, since it is then in another bank.

A drain clears its line (when complete and asked to) at the end of its S2. The live flop is
written one cycle later, and a live read in between sees the pending clear, which gives the
same result. An update samples the
live flop with its read data at the end of its own S2, so an update issued after a clearing
drain starts a new block. Since a drain waits for the updates of its line in flight and blocks
younger updates to its bank, no update can be forwarded across a clear.

Bounded wait
^^^^^^^^^^^^

With both output readys high, a candidate that is the oldest of its bank waits at most four
cycles for the writes ahead of it. A drain issues five cycles after the last update of its line
at the earliest. Each older candidate of its bank goes first, and each older update of another
bank can take the issue slot, so the wait of an entry grows with the entries ahead of it. The
pipeline model (three update entries, one drain entry) reaches 10 cycles for an update and 9
for a drain, and the cycle count reaches 26 cycles at ``INGRESS_DEPTH`` 6 (ten entries). In the
pipeline model, an update waits at most 12 cycles in which ``rx_cpl_ready`` is high and a drain
at most 17 in which ``drn_rsp_ready`` is high, whatever the other ready does.

Throughput
^^^^^^^^^^

An update costs its bank a read and a write, and a drain a read. At one update a cycle spread
over four banks, each port is busy about half the time, which leaves room for drain reads.
Traffic to one bank alone runs at one update every two cycles.

Size
----

We count cells in the synthesized netlist at the slow corner, with LVT first and SLVT where
synthesis chose it. The requirement plans about 48,000 cells, and ``INGRESS_DEPTH`` moves the
size most.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - cell area
   * - first synthesis, ``INGRESS_DEPTH`` 4 (8 entries)
     - 64,371
     - 9,955
     - 7,881 um2
   * - ``INGRESS_DEPTH`` 4 after the timing changes of the RTL
     - 65,926
     - 9,693
     - 8,070 um2
   * - ``INGRESS_DEPTH`` 2 (6 entries), the chosen setting
     - 63,956
     - 8,999
     - 7,713 um2
   * - ``INGRESS_DEPTH`` 2 with the sliced capture selects (see RTL freeze)
     - 61,880
     - 9,093
     - 7,672 um2

``INGRESS_DEPTH`` 2 (six entries) comes nearest 48,000, and it still meets the throughput
targets (99.88 updates per 100 cycles, 98.38 with drains, from the testbench's workload). The
requirement's 48,000 is an estimate. The planned size is set to 64,000 cells, the count of the
first synthesis at ``INGRESS_DEPTH`` 2, and the sign-off size check allows 1.5 times that. The
flops of the current netlist fall to the units as follows, and the other 52,800 cells are their
logic.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - ``u_accumulate`` (S2 capture, S4 operand, R4, R5, completion buffer, capture selects)
     - 2,807
   * - ``u_ingress`` (six entries of 328 bits, in-flight table, random state)
     - 2,120
   * - ``g_lane`` (32 lanes, two aligned addends each)
     - 1,824
   * - ``u_drain`` (response buffer and output register)
     - 1,774
   * - ``g_bank`` (live flags, read staging)
     - 290
   * - ``u_register_port`` and reset
     - 284

These flops are inherent to the function. The second adder of each lane adds about 2,700
cells to close the S4 loop. Synthesis maps to small cells (NAND2, AO21, inverters), about 6.5
cells a flop. Nothing was added or removed to reach a size.

Floorplan
---------

The outline follows from the synthesis at ``INGRESS_DEPTH`` 2: standard cells and macros over a
core at 48% utilization, 2:3, the long edge west.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 170.64 x 254.88 um (48.0% at the floorplan by the own utilization check on F1)
   * - die
     - 174.96 x 259.20 um (core margin 2.16 um, eight rows)
   * - macros
     - 8 x fakeram7_64x256 (33.25 x 46.80 um), 4 x fakeram7_64x28 (14.63 x 6.00 um), 12,800 um2
   * - west band
     - 54.0 um: update and completion pins, ingress, scheduler, completion buffer, lanes
   * - column A
     - x = 56.2 to 89.4 um, the low macros of banks 0 (north) to 3, mirrored, pins east
   * - centre strip
     - 38.0 um: operand selects, forwarding, adders, rescale, R4 and R5
   * - column B
     - x = 127.4 to 160.7 um, the high macros, pins west, level with their partners
   * - east band
     - 12.1 um: drain request landing, response buffer and output register
   * - 64x28
     - at the north and south ends of both columns, in their column's orientation
   * - pins
     - 348 west (M4, lane 0 north), 580 east (M4, accumulator 0 north), 121 south (M5)

The west edge carries 348 pins over 255 um, one every 0.73 um on M4 (0.048 um pitch), and the
east edge 580, one every 0.44 um. Halos keep rows 2.16 um from the macros, and soft placement
blockages keep the mouths of the centre strip open.

The centre strip was first 29.8 um wide. Its 512-bit buses run north to south, and at that
width the detailed router left 264 faults after 15 rounds. At 38.0 um, taken from the west
band, it left 28 (runs R2 and R3). The placer then moves more logic into the strip: after the
tree its cells fill 39.6% of its rows (36.7% before) and the west band's 35.5% (38.7% before).

RTL freeze
----------

The RTL was frozen at commit be03372. From there an RTL change needs a reason from a report, a
review or a failing test, and is recorded with it. What the chip's top level builds around is
frozen with it, in the table below. Two RTL changes have been made since.

- Sliced capture selects. In run F1 the worst setup group (-101.4 ps at SS, extracted) started
  at the scheduler's ``stage2_line[1:0]``, the bank select of the 4:1 capture mux in
  ``accumulate_rescale``. That pair reached about 540 mux bits in the centre strip through a
  four-level buffer tree (39, 31, 53 and 65 loads) from the west band. The accumulator now
  registers a one-hot bank select and the two forwarding selects (gaps 3 and 4) itself, one copy
  for each 32-bit slice of the line and one for the metadata, loaded in the same cycle as
  ``stage2_line`` from the scheduler's issue. The function is unchanged, and the bench,
  coverage, mutants and equivalence were run again on it.
- Read data register without reset. The bench's register-port reset test (``test=reset_cfg``,
  its part ``cfg_reset_read``) failed: with
  ``cfg_rst_n`` falling in the last two ``cfg_clk`` cycles before ``cfg_ack`` of a read,
  ``cfg_ack`` rose with ``cfg_rdata`` 0, or rose with the read value and turned to 0 while still
  high. The ``clk`` side cleared ``read_data`` four ``clk`` edges after the fall, while the
  acknowledge was still in its ``cfg_clk`` synchronizer and ``cfg_rdata`` still loaded it.
  ``read_data`` in ``register_port`` now has no reset.

.. list-table::
   :header-rows: 1

   * - item
     - frozen value
   * - die
     - 174.96 x 259.20 um, origin at the lower left corner
   * - core
     - 170.64 x 254.88 um, 2.16 um in from each die edge (48.0% utilization at the floorplan)
   * - M7 VDD bundles
     - centred on the M7 track nearest x = 12.5 + 50k um, pitch 50 um
   * - M7 VSS bundles
     - centred on the M7 track nearest x = 37.5 + 50k um, pitch 50 um
   * - bundle
     - twenty 0.544 um straps at 0.64 um, on M7 tracks at x = 0.016 + 0.064n um
   * - bump landing sites
     - (12.5 + 50i, 12.5 + 50j) um for VDD and (37.5 + 50i, 37.5 + 50j) um for VSS, inside the
       core, landed on all twenty straps of the bundle below (the block draws no pad)

Timing budgets
--------------

At SS, 0.63 V, 100 C, with 5% OCV on cells and nets, the period is 1176 ps, less 35 ps of setup
uncertainty, so 1141 ps for logic in one stage. The macros have a typical view only and carry a
10% derate, so a read gives its data about 240 ps after the clock and a macro input needs about
55 ps of setup.

.. list-table::
   :header-rows: 1

   * - interface
     - outside
     - inside, less uncertainty
     - path inside
   * - receive-layer inputs
     - 765 ps
     - 376 ps
     - input buffer into an ingress entry or into the completion load enable (``rx_cpl_ready``)
   * - receive-layer outputs
     - 765 ps
     - 376 ps
     - clock to output of an edge flop and the pin buffer
   * - drain inputs
     - 530 ps
     - 611 ps
     - into a drain request entry, or ``drn_rsp_ready`` into 544 load enables
   * - drain outputs
     - 530 ps
     - 611 ps
     - clock to output of an edge flop
   * - register port
     - 2.5 ns
     - 2.465 ns
     - into or out of ``cfg_clk`` flops at the south edge

After placement at ``INGRESS_DEPTH`` 2 (ideal clocks, placement parasitics), every budget is
met. The S4 loop is the worst path of the block, at +8.6 ps.

Clocks and resets
-----------------

``clk`` clocks everything but the ``cfg_clk`` side of the register port. ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` are captured with ``cfg_req`` in ``cfg_clk`` flops at the south
edge, and ``cfg_rdata`` leaves a ``cfg_clk`` register loaded when the synchronized acknowledge
arrives. The request and the acknowledge cross in two-flop synchronizers, and the captured
address and data, and the read data, are held stable while they are used, so every crossing is
flop to flop.

Each reset goes through a ``reset_sync`` in each domain that it resets. Two flops with
asynchronous clear take the reset and release it after two edges. Two plain flops follow, so
that the reset also asserts on a clock edge, and their output resets the port-facing flops
(``rx_upd_ready``, ``drn_req_ready``, ``rx_cpl_valid``, ``drn_rsp_valid``, ``cfg_ack``). One more
flop resets the logic behind them, one cycle later at both ends, so that no port takes a beat
while the logic behind it is in reset. ``test_mode`` selects the raw reset in place of both
outputs. Every other flop has a synchronous reset or none, because the ASAP7 scan flop has no
asynchronous reset.

The ``clk`` side of the register-port handshake (request synchronizer and acknowledge flop) is
reset from ``cfg_rst_n`` through its own ``reset_sync`` in the ``clk`` domain, not from
``rst_n``. A core reset alone neither repeats nor loses an access, and a request that arrives
while the core is in reset waits until the core has left reset. The read data register has no
reset: only an access loads it, so it holds while the ``cfg_clk`` side may still take it after
``cfg_rst_n`` falls. No other value that crosses is cleared by a reset on its sending side: the
request fields have no reset, and the request level and the acknowledge enter synchronizers.

Clock gates (``ICGx*``, test enable tied to ``scan_en``) sit behind ``clock_gate`` on each
ingress entry, each pipeline stage register bank, the completion buffer, the drain response
buffer and the counters.

Both trees enter at the south edge. The SRAM clock pins leave the net while the tree is built
and then get a leaf buffer of their own from the register tree, so that the macros are clocked
at the registers' depth. 7,733 of the 8,905 ``clk`` registers sit behind 92 clock gates, whose
subtrees range from 34 to 573 registers. The tree builder balances them only coarsely, so a
step after the build moves each gate toward the mean arrival of all registers: a gate whose
registers arrive more than 12 ps early gets BUFx2 stages in front of its clock pin, and one
that arrives more than 12 ps late is moved up the tree by a level. Port registers must stay
within 58.8 ps of the mean at every corner (5% of the period), so any that lie more than
43.8 ps early get a buffer on their leaf net. The 15 ps guard is for the routed clock wires.

Clock wires are kept short at both ends of the tree. Buffers move to the centre of their loads,
and a port or a clock gate whose loads would see more than 55 ps at SS on estimates gets a
BUFx12f beside it, with a repeater half way where that is still too slow. No leaf net is to
span more than 50 um: the tree stage splits longer ones, and the ECO stage halves what is left
and moves the tree builder's dummy loads beside their drivers. The ECO's halving also takes a
net whose only buffer loads are gate delay stages or the builder's delay buffers, since the
gated-branch balance raises late gates onto such a net after the tree stage has halved it
(``clknet_branch_129`` in run F8, 34.6 x 59.4 um). Above the leaves, a net that
drives buffers and spans more than 60 um is halved, each half behind a BUFx12f at its centre,
until every such net is short enough; this adds a level or two to the long branches. A net of the last trunk level
that spans more than 100 um gives its far group of leaf buffers a copy of its driver, fed from
the same net, so the depth stays. A trunk wire of 150 um on M5 has some 4.3 kohm and 32 fF, so
its far end is slow whatever drives it: every clock net that drives a buffer, inverter or gate
is routed at twice the spacing on M4 to M7 (rule ``CLOCK_TRUNK``) to lower its coupling
capacitance, and keeps the drawn width. Twice the width, the rule's first form, is not one of
the kit's allowed widths on these layers and left Rect Only faults on the rule's nets in
routing run F6; the kit's own widths (0.12 um on M4 and M5, 0.16 um on M6 and M7) routed clean
in a small probe but have not been through the block (closure record, "The trunk rule after
F6, probe N1 and trees C11 and C12"). Every port
buffer sits at the core edge beside its pin, so that the wire a timing model lumps into its
output load is short.

The global-route stage repairs timing on wire values fitted to the extraction of a
routed run (``flow/wire_rc.tcl``), not on the platform's, which read global route about
100 ps better than the extracted wires; the ECO stage repairs what is left on the extracted
wires themselves and routes every signal net again, in up to 25 router passes (the routing
stage takes 15). The repairs before routing buy hold against clock arrivals that their
estimates put about 60 ps later than extraction does, so some hold buffers are not needed once
the design is routed. Before its repair, the ECO stage removes the hold buffers that the hold
trim (``flow/hold_trim.sh``) lists: each keeps 5 ps of hold less its own delay on its worst
path at SS and FF in both modes, and removed together in STA they put no endpoint newly under
5 ps in functional mode (none under 0 ps, when the rounds that leave out buffers behind such
endpoints can leave out no more) and none newly under 0 ps in shift mode. The ECO's hold repair
then lifts what is left to 5 ps. The last few picoseconds of setup and slew
are then taken by swapping LVT gates for their SLVT twins, which share outline and pins, so no
wire moves. The last few picoseconds of hold at FF are taken the same way in the other
direction: a gate on the short path, or its launch register, goes one Vt slower (SLVT to LVT,
LVT to RVT) where every path through it keeps 30 ps of setup slack at SS. The flow loads the
kit's RVT cells from that stage on (``flow/rvt.tcl``); the stages before it use LVT and SLVT
only.

Test
----

Scan is full. Every flop but those of the reset synchronizers and the first stage of each
synchronizer is swapped for the scan flop and stitched by location into eight chains. No
chain mixes clocks without a lockup latch, and no chain ends on a synchronizer's first stage.
The scan ports exist in the RTL, with the outputs tied low until stitching.

Power grid
----------

The block is fed from bumps, one array for each rail at a 50 um pitch, the VSS array offset by
half a pitch in x and y. M7 is the top metal of the block, so a bump cannot pick one rail out
of interleaved straps. We therefore group each rail's M7 straps into a bundle under its own
bump columns. The top level lands each bump through its own pad layer on all twenty straps of
the bundle below it. The power stage writes one landing point on each strap at the row of each
bump site in the core, and these points are the only feed points of the drop analysis and of
sign-off's power sources.

The reduced stack has no cut above V6, so the kit gives no way down from a pad layer to M7.
The landing is left to the chip team, and every drop figure below assumes it.

The block draws no pad. Up to run F1 it drew a solid 16 um single-rail M7 pad at every bump
site, and the kit's DRC failed on them in that run. M7.W.2 allows no M7 wider than 640 nm, and
24 shapes broke it. M7.AUX.3 allows no bend in M7, and there were 563 where the pads met their
straps. The straps are 0.544 um wide and straight, so the bumps now land on them directly.

Straps
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - layer
     - straps
   * - M1, M2
     - 0.018 um rails on every row
   * - M5
     - 0.12 um, one pair every 5.4 um; over the 64x256 macros one pair every 2.7 um and over
       the 64x28 macros one pair every 1.35 um, joined to their M4 supply pins
   * - M6
     - 0.544 um, one pair every 5.376 um (84 tracks), VSS centred at y = 2.672 + 5.376k um
       (k = 0 to 47) and VDD at y = 5.360 + 5.376k um (k = 0 to 46), with four more VDD straps
       midway across each 64x28 row
   * - M7
     - bundles of twenty 0.544 um straps at 0.64 um (12.7 um in all), one bundle per bump
       column, each strap the full height of the core

The next VDD strap on M6 would lie at y = 258.032 um, above the core top at 257.04 um, so it is
not drawn (F1). The top 4.4 um of the core has no VDD strap on M6, and its rows take VDD through
M5 from the strap at 252.656 um.

The M7 straps are the block's supply pins, and the top level's M7 grid continues over them, so
their place is a fixed rule from the die origin. M7 tracks lie at x = 0.016 + 0.064n um.

* A VDD bundle is centred on the M7 track nearest x = 12.5 + 50k um and a VSS bundle on the
  track nearest x = 37.5 + 50k um (k = 0, 1, 2 and so on).
* Strap m of a bundle (m = 0 to 19) is centred at the bundle centre + (m - 9.5) x 0.64 um.
* The bumps are at (12.5 + 50i, 12.5 + 50j) um for VDD and (37.5 + 50i, 37.5 + 50j) um for VSS.

On the frozen 174.96 x 259.20 um die this gives four VDD bundles (x = 12.496, 62.480, 112.528
and 162.512 um) and three VSS bundles (x = 37.520, 87.504 and 137.488 um). The landing rows are
y = 12.5 to 212.5 um for VDD and 37.5 to 237.5 um for VSS, so there are 20 VDD and 15 VSS
landing sites and 700 landing points. The origin at 12.5 um, in place of 25 um, keeps every
point of the core within about 36 um of a bundle of each rail. With the array at 25 um the west
and east edges of the core were 48 um from the nearest VSS or VDD bundle, and the drop there
was twice that of the interior.

Current
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - load at SS, 0.63 V
     - power
     - note
   * - 8 x fakeram7_64x256
     - 32 mW
     - 4 mW each
   * - 4 x fakeram7_64x28
     - 4 mW
     - 1 mW each
   * - logic (sequential, combinational, ideal clock)
     - 55.1 mW
     - report_power at default activity, placed
   * - total
     - 91.1 mW
     - 145 mA over 43,493 um2 of core

The mean current density is 3.32 uA/um2. A 64x256 draws 4.08 uA/um2 over its area, and a
64x28 draws 18.1 uA/um2, the densest load of the block.

Drop
^^^^

The block's share of the limit is the whole 3% of 0.63 V, 18.9 mV, on each rail, measured from
the landing points. The top level keeps the drop of its own bumps, pad layer, landing cuts and
grid outside that figure (integration notes, Supply). The sheet resistances are those of the
kit's extraction rules at minimum width: M1 0.563, M2 0.535, M4 0.433, M5 0.456, M6 0.380 and
M7 0.400 ohm per square. Current spreads from the landing points along the twenty straps of a
bundle on M7, across on M6 to the midpoint between two bundles of the rail, and down through M5
to the rails. For a strap that collects a uniform current over a length L the drop is
r J w L^2 / 2, where r is its resistance per um, J the mean current density and w the width
that it serves. The outer VSS bundles serve 60.3 um each, from the core edge to the midpoint
beyond them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - worst case
     - estimate
   * - M7 bundle, landing row to the core edge (VDD, north)
     - L = 44.5 um, w = 50 um
     - 6.1 mV
   * - M7 bundle, landing row to the core edge (VSS, south)
     - L = 35.3 um, w = 60.3 um
     - 4.6 mV
   * - M7 bundle, landing row to the midpoint between rows
     - L = 25 um
     - 1.9 mV
   * - M6, bundle edge to the midpoint between bundles
     - L = 18.7 um, w = 5.376 um
     - 2.2 mV
   * - M6, bundle edge to the core edge (VSS, east and west)
     - L = 29.0 um
     - 5.3 mV
   * - V5 and V1 to V4, M1 and M2 rails
     - one intersection
     - 1.9 mV

The worst logic point is thus about 10 mV on VDD, at the north edge, and about 11.8 mV on VSS,
in the south-west and south-east corners. A pad shorted 16 um of its bundle, so landing on the
straps adds 8 um to every M7 path. The 64x28 is the exception. It is 6 um tall, so one M6 strap
of each rail crosses it, and its full current must come through that strap and five M5 vias.
The rail whose bundle does not pass over it (VDD at every 64x28) read 38 mV in the first
analysis. The extra M6 straps and the finer M5 bring it under the target.

Tracks for signals
^^^^^^^^^^^^^^^^^^

A 0.544 um strap with its 0.072 um wide-metal spacing blocks 11 tracks. On M6 the regular
straps block 22 of every 84 tracks (26%), so 62 of 84 remain. Over column A, whose four 64x256
macros span 200 um, that is about 2,300 tracks for the 1,100 lane addend wires, and over
column B the same for the 544 drain response wires. The extra VDD straps lie only in the two
64x28 rows at the column ends.

On M7 a bundle and its spacing block 201 of the 391 tracks in every 25 um, so a long vertical
M7 route can use the 12.2 um lanes between bundles (x = 18.9 to 31.1 um, 43.9 to 56.1 um and
so on), 49% of the tracks. In the centre strip (x = 89.4 to 127.4 um) the VDD bundle at
112.528 um and its spacing block x = 106.10 to 118.95 um. That leaves a lane of 12.2 um on the
west, up to the VSS bundle at 87.504 um, which reaches 93.93 um, and one of 8.4 um on the east.
When the strip ran from 97.6 um the lanes were 8.5 um and 8.4 um. Vertical buses in the strip
therefore run on M5 and M3. The macros block M1 to M4 and M7 runs north to south, so M6 is the
only horizontal layer over the macro columns, and every wire that crosses a column runs on it.

A global route of the final placement, stopped after ten rip-up rounds, left 709 overflows at
32% total usage: 441 on M6 and 145 on M4, and 528 of the 620 congested boxes lie over the two
macro columns. The router's own count of M7 resources in that run, with the pads still drawn
(420,000 after derating, against 984,000 on M5), shows what the grid takes. The M6 budget over
the columns is therefore where the grid binds. Every run's global route must end with no
overflow, and the flow's global route stage stops with an error otherwise.

Measured
^^^^^^^^

OpenROAD's analyze_power_grid on the placed design, with the macros at 4 mW and 1 mW, the logic
at its default activity, and a 16 um source at each pad centre and none elsewhere. The grid was
settled on earlier placements of the RTL (the first row on one, the next three on another), and
the last row is the final placement:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - grid
     - VDD worst
     - VSS worst
     - worst point
   * - bumps from 25 um, eight-strap bundles
     - 34.0 mV
     - 39.9 mV
     - 64x28
   * - bumps from 12.5 um, twenty-strap bundles
     - 37.8 mV
     - 10.3 mV
     - 64x28 (VDD)
   * - and four more VDD M6 straps per 64x28 row
     - 18.2 mV
     - 10.3 mV
     - 64x28 (VDD)
   * - and M5 at 1.35 um over the 64x28
     - 16.3 mV
     - 8.0 mV
     - 64x28 (VDD), logic (VSS)
   * - the same grid, final placement
     - 15.8 mV (2.51%)
     - 8.3 mV (1.31%)
     - 64x28 (VDD), logic (VSS)

On the final placement the worst logic cell sees 8.2 mV on VDD and 8.3 mV on VSS, close to the
estimate. The macros have only typical views and the logic power rests on a default activity,
so these figures are estimates until sign-off reads the workload's activity.

We then measured the routed database of run F1 in the same way, first as it was and then on a
copy with the pads removed and the straps kept. The logic draws 34.1 mW, its share of sign-off's
power table for the workload in run F1, and the macros draw 36 mW at 4 mW and 1 mW each, so
70.1 mW in all. The first row feeds each rail from a 16 um source at every pad centre as before, and
the second, without pads, from the 700 landing points alone:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - feed, routed design
     - VDD worst
     - VSS worst
     - worst point
   * - 16 um pads
     - 15.9 mV (2.52%)
     - 15.0 mV (2.38%)
     - 64x28 (VDD), logic (VSS)
   * - landing points, no pads
     - 18.5 mV (2.93%)
     - 17.3 mV (2.74%)
     - 64x28 (VDD), logic (VSS)

Both rails stay under 18.9 mV, VDD by 0.4 mV. The worst VDD point is the bank 1 64x28 at the north
edge, 25 um beyond the last VDD landing row. The worst VSS point is logic at (72.4, 27.5) um, in
the narrow channel between the bank 3 64x256 and the bank 2 64x28 at the south end of column A.
The drop model gives about 5 mV at that point, and the cause of the difference is not known
yet. F1's routing stays as it was in the copy, and 16 nets had no parasitics in the power run,
so these figures are estimates until sign-off measures the rerun. The 0.4 mV left on VDD is
also less than the 1.1 mV that the 21 mW between the placed and the workload logic power makes
on the M7 path to the north 64x28, so the rerun's figure decides.
