Closure of F1's misses
======================

Run F1 ended ``SIGNOFF FAIL`` with nine checks failing. We sorted the misses into seven classes,
fixed each at its cause and ran the whole flow again as run F2, from synthesis of the changed
RTL to the final database (stages of commit ea9e388 up to routing). This record gives, for each
class, the tool's own lines, the cause, the fix and the figures before and after.

``signoff run signoff/mahseer_are.toml -j 6 --record`` on F2's routed database, 29 minutes::

    SIGNOFF FAIL mahseer_are (not signed off): 18 passed; failed: crossings, routing, power,
    ir, drc, lvs, parasitics; open: slack, clocks, electrical

Routing, power, ir, drc, lvs and parasitics failed only because their pending rows from F1
had nothing left to cover, and those rows are gone. Crossings failed on the shift-mode entry
for the resets, which matched nothing once shift mode held both resets by case analysis. The
entry was removed and ``signoff run --only crossings`` then passed on F2. What stays open is
in ``signoff/pending``: setup at SS, hold at a few drain registers, signal slew, one register's
clock slew at TT, and the project's own clock-slew script.

F2 did not take the ECO stage. Its repair, on the routed database's extracted wires with
estimates for the changed nets, went from -78.0 ps to +0.1 ps of setup, -9.2 to +4.6 ps of
hold at FF and from 99 slew violations to none. The full reroute from the guides that followed
took 92 minutes and left 14 violations, and its extraction read setup -273.9 ps and slews up
to 1,214 ps (``load_slew12824/A``). One of those nets, ``net8618`` from ``place8619`` up the
centre strip to ``place8618`` (about 100 um), extracted at 66.4 fF and 11.3 kohm after the
reroute against 29.6 fF and 3.1 kohm in the routing stage, on 117 resistor segments against 54:
the reroute took much longer and thinner paths than the routing stage did from the same
placement. Why it did so (its guides after the incremental global route, or its layer choice)
was not found in this run, so the final database is the routing stage's, filled and extracted,
as in F1.

Class 1: supply feed and the M7 rules
-------------------------------------

F1's kit DRC::

    M7.AUX.3  563  (M7 may not bend)
    M7.W.2     24  (M7 at most 640 nm wide)

Cause: the power stage drew a solid 16 um single-rail M7 pad over each bump site, on top of
the bundle's straps. Fix: the pads are gone. The bumps land through the chip's own pad layer on
the block's bundles, and the power stage lists one landing point on each strap of the bundle
under each site, 700 in all, which ``signoff/power_sources.toml`` takes as the sources. The
strap rule is unchanged. The M7 check now measures every M7 shape against 640 nm and has a pad
case. The plan's power section was reviewed again (design review rows P1 to P11).

.. list-table::
   :header-rows: 1

   * - figure
     - F1
     - F2
   * - M7.AUX.3, M7.W.2
     - 563, 24
     - 0, 0 (kit deck on 94 of the 468 windows that it samples)
   * - drop VDD, VSS (limit 18.9 mV)
     - not measured (power stopped); 15.9, 15.0 mV estimated with the pads
     - 16.9 mV (2.68%) at the bank 1 64x28, 16.8 mV (2.66%) at (72.0, 27.5) um

On F1's routing with the pads removed and the landing points as sources, OpenROAD's own
analysis gave 18.5 mV VDD and 17.3 mV VSS, with the worst VDD point at the bank 1 64x28 at the
north edge, 25 um beyond the last VDD landing row.

Class 2: names with bare brackets
---------------------------------

F1's extraction::

    [WARNING STA-1650] SS.spef line 4799026, net input_scan_in\[3\]_buffer757 not found.

Cause: the placement stage named the buffers of input ports after the port, so the bus ports
``scan_in[k]`` gave ``input_scan_in[3]_buffer``, whose bare brackets the SPEF reader takes for
a bus index. Fix: the placement stage writes ``input_scan_in_3_buffer``, and the final stage
fails on any bare bracket in a cell or inner net name instead of renaming. On F2 every net is annotated (sign-off parasitics passes), and power runs on the
workload with 100% of 245,598 pins annotated (98.7 mW at SS).

Class 3: setup at SS
--------------------

F1's worst group started at ``u_ingress.stage2_line[1:0]``, the bank select of the capture mux,
through a four-level buffer tree of 39, 31, 53 and 65 loads from the west band into the centre
strip. The accumulator now registers its own one-hot bank select and forwarding selects, one
copy for each 32-bit slice of the line and one for the metadata, loaded with ``stage2_line``
(plan, RTL freeze). Bench, coverage and mutants passed on the new RTL
(``signoff run --only design,bench,coverage,mutants``: 16 of 16 bench items, 3 of 3 coverage
items, 2 of 2 mutant items). Synthesis went from 63,956 to 61,880 cells, since a one-hot
AND-OR costs less than a binary 4:1 mux.

The wire RC correlation is in `wire_rc.rst <wire_rc.rst>`_. The platform's values read F1's
global route 101 ps optimistic. Fitted values read it 56 ps pessimistic, and most of what is
left is the clock trees, whose leaf nets route on M2 and M3. The fitted file is not yet sourced
by the flow, and F2 ran on the platform's values.

.. list-table::
   :header-rows: 1

   * - group at SS, extracted
     - F1
     - F2
   * - from ``u_ingress.stage2_line[1:0]`` into the capture mux
     - -101.4 ps
     - not among the failing groups
   * - S4 loop, ``operand4_data`` to ``operand4_data``
     - hidden behind the group above
     - -78.0 ps, 172 endpoints
   * - S4 loop, ``operand4_data`` to ``write_data`` (R4)
     - hidden
     - -76.4 ps, 159 endpoints
   * - S4 loop into the scale registers
     - hidden
     - -51.4 ps, 9 endpoints
   * - ``u_drain.read_line`` to ``clear_pending``
     - in the 894
     - -26.1 ps, 4 endpoints
   * - all of setup at SS
     - -101.4 ps, 894 endpoints, TNS -22.0 ns
     - -78.0 ps, 360 endpoints, TNS -8.8 ns
   * - setup at TT and FF
     - met
     - met (+104.6 ps at TT)

The S4 loop is the architecture's one-cycle forwarding loop (plan, Same-line forwarding). At
global route it read +0.8 ps, so the estimate is still about 80 ps optimistic on it, which is
the wire RC gap above.

Class 4: hold and the hold buffers
----------------------------------

F1 had -20 to -26 ps at scan inputs of ``u_accumulate.written_count`` and 5,758 hold buffers
from the tree stage alone (1,464 more at global route). Counted from F1's tree database by
the load each buffer drives: 2,377 in chains of hold buffers, 1,956 before logic, 713 before
scan inputs, 498 before macro inputs and 214 before register data pins.

Causes and fixes:

- The platform's ban on the fractional drive strengths also bars the kit's hold cells (HB1 to
  HB4), so a macro data input, which needs about 50 ps at FF, took three or four BUFx2 in a
  chain. Hold repair now runs with the HB cells freed, and for hold alone.
- The repair margin was 15 ps at the tree on top of the 8 ps uncertainty. It is now 5 ps at the
  tree and at global route, and the ECO repairs what extraction shows.
- Scan hops between leaves went in the order of the stitched chain. The leaves now go in bands
  of 10 ps of fast-corner arrival, latest first, so that a hop between bands is captured before
  it is launched, and nearest first within a band. Sorting by arrival alone crossed the die and
  cost 834 long-wire buffers (run P5), which the bands avoid (58 in run C4).
- Gated branches are balanced at SS and FF together.

.. list-table::
   :header-rows: 1

   * - hold buffers, by what they drive
     - F1, after the tree
     - F2, after global route
   * - chains of hold buffers
     - 2,377
     - 11
   * - logic
     - 1,956
     - 1,063
   * - scan inputs
     - 713
     - 308
   * - macro inputs
     - 498
     - 62
   * - register data pins
     - 214
     - 37
   * - total
     - 5,758
     - 1,481

Sign-off hold on F2: -6.6 ps at SS, -8.9 ps at TT and -9.2 ps at FF, at 2 to 11 endpoints
from ``u_drain.read_id`` into the drain response buffer, in both modes (F1: -20 to -26 ps at
scan inputs). The scan inputs of ``written_count`` no longer miss. The routed database holds
the cells counted after global route, 1,481 hold buffers against 7,222 in F1.

Class 5: clock slew
-------------------

F1's clocks check::

    clock-pin slew 143.7 ps at TT against 60 ps, u_drain.read_min_count[3]

Cause: repair_design took the drain's gated clock net for a long signal wire and put a
BUFx16f (``wire11017``) 130 um from the registers. Fixes: the flow's electrical repair holds
every clock net untouched; the tree stage splits leaf nets longer than 50 um into groups with a
copy of their leaf buffer each (65 nets in F2, mostly the ingress entries' gated trees at up
to 130 um); late port registers move up one level. The SDC sets a clock-path slew limit of
80 ps, the value the tree is built to at SS, which leaves about 57 ps at TT. The project's
clock-slew script now fails when the SDC sets no limit, and reads every pin of the clock trees.
At the tree stage the worst clock pin went from 97.9 ps (run P5) to 62.4 ps at SS (run C4,
placement estimates).

Sign-off clocks on F2: one register over 60 ps at TT, 74.5 ps at
``u_ingress.g_entry[1].payload[170]`` (F1: 143.7 ps at ten drain registers); port registers
within 42.0 ps of the mean at SS against 58.8 ps. The project's clock-slew script fails on F2:
78 pins of the trees over 80 ps at SS, 26 at TT and 20 at FF. The worst is the root buffer's
input, 141.5 ps at SS behind 136 um of wire from the clk port, then the lanes' stage4 gates,
whose ICGx1 drive their trees' first buffers at 100 to 113 ps, and the BUFx2 stages that the
branch balance adds. The tree stage has since been changed to give a port or a gate whose
loads see more than 55 ps a BUFx12f beside it (probe C5 on F2's placement: the root input
145.1 to 105.6 ps at placement estimates, setup +1.5 ps, hold +4.5 ps, port registers within
24.6 ps), but the lanes' stage4 gates were not caught, and no routed run has it yet.

Class 6: routing faults
-----------------------

F1's router left 28 faults after 15 rounds, 5 of them shorts, mostly M3 against the M2 to M5
via stacks of the grid in the centre strip at y = 108 to 143 um. The pin edge of each macro now
keeps 4.32 um clear (twice the halo), with its rows cut and a hard blockage. The floorplan
check tests it and has a case for it (``row_at_pin_edge``).

F2's routing stage ended with 0 violations after 15 rounds (38,488 after the first, then
12,958, 12,910, 3,769, 394), sign-off routing and lvs pass, and the kit's DRC has no class
beyond a stock block's. The centre strip's cells moved off the pin edges into the strip.

Class 7: electrical slew
------------------------

F1: 155 pins over 320 ps at SS, worst 428 ps. F2: 98 pins at SS, worst 452 ps at
``g_bank[1].u_bank.live[61]/SI``, 16 at TT and 33 at FF. The capture-select change took the
largest fanout tree away, but extraction still raises others over the limit, and the ECO's
electrical repair, which cleared all of them on its estimates, went with the reroute that was
not taken.

After F2
--------

ECO with unchanged cells locked (run E2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E1 lost timing because legalization moved 404 unchanged cells and the incremental route then
took 89 of their nets around on M2 and M3. With unchanged cells locked around legalization
(commit b6e3462) the ECO stage ran on F2's routed database in 103 minutes, 73 of them in the
reroute. On its estimates the repair went from -78.0 to +0.1 ps of setup, from -9.2 to
+4.6 ps of hold at FF and from 99 slew violations to none, with 91 rebuffers, 91 wire
buffers, 37 slew buffers, 48 hold buffers and 23 resized cells. Extracted after the reroute:
setup -59.6 ps (TNS -2.0 ns, against -8.8 ns), hold -2.6 ps at FF, 18 slew violations of up
to 336 ps, and 12 router violations left after 15 rounds. The reroute no longer detours, but
the worst paths are still the S4 loop (``operand4_data[7]`` -59.6 ps), about 60 ps worse
than the repair saw. The repair estimated its new nets with the platform's wire values, which
read global route about 100 ps optimistic (wire RC record), so the stage now loads the fitted
values of ``flow/wire_rc.tcl`` for them; the clock nets keep their extracted wires there.

ECO stage after E2
~~~~~~~~~~~~~~~~~~

Three changes followed E2 (commits 80b4b12 and 88fb300):

- The new and changed nets are estimated with the fitted wire values of ``flow/wire_rc.tcl``
  (generated from F1 by ``scripts/rc/correlate.tcl``), which read data paths 17 ps pessimistic
  where the platform's read them about 100 ps optimistic. The clock nets keep their extracted
  wires in this stage.
- After the repair, every clock dummy load moves beside its driver and every leaf net that
  spans more than 50 um is halved until each part spans 50 um or less, each part with a copy of
  the leaf buffer fed from its input net (see the tree stage below for why such nets exist).
  These edits come after the repair because cells and nets changed outside the resizer leave
  parasitics that it refuses (EST-0104 in a first trial); nothing is timed after them until
  the reroute is extracted.
- A second, bounded round of slew, setup and hold repair follows the first.

A trial of the stage of 80b4b12 on F2's routed database, stopped before the reroute, went from
-78.0 to +2.1 ps of setup on its estimates, then to -7.5 ps after hold repair (hold +5.2 ps at
FF), with 8 slew violations left; it moved 241 dummy loads and cut 31 leaf nets with 45 buffer
copies, and the incremental route took 177 s. The second round was added for that. An ECO run
on E2's own database stopped in its slew repair with RSZ-0074 (a global route that reached two
of a net's three pins) and was not pursued.

Tree stage
~~~~~~~~~~

F2's clock-slew misses at the root and the lanes' stage4 gates come from one step: the tree
stage moved each buffer to the centre of its loads, which lengthens the buffer's own input
net, and a port or an ICGx1 then drove that long net. C5 gave the port and the gates a
BUFx12f of their own, but walked the tree once, before the moves had lengthened the gates'
nets. The stage now walks the tree three times, with legalization and new estimates between:
the first pass moves buffers, the other two only add a buffer beside a port or gate whose
loads are slow, or a repeater half way to the loads of such a buffer that is still slow. On
P6's placement, at SS on placement estimates:

.. list-table::
   :header-rows: 1

   * - run
     - root buffer input
     - lane 11's stage4 first buffer
     - tree pins over 55 ps
     - over 80 ps
     - port registers from the mean
     - setup, hold
   * - previous stage (probe on P6)
     - 105.6 ps
     - 120.9 ps
     - 348
     - 49
     - +24.7 ps
     - +0.8, +3.8 ps
   * - C6, moves in every pass
     - 52.9 ps
     - 22.8 ps
     - 225
     - 26
     - +55.2 ps
     - +0.7, -11.0 ps
   * - C7, moves in the first pass only
     - 52.9 ps
     - 22.8 ps
     - 343
     - 44
     - +29.4 ps
     - +2.5, +4.2 ps

Moving buffers in every pass took the most slews under the limit, but a far branch of the
register tree (``clknet_leaf_0_clk_regs``, the receive-layer completion registers) came
54 ps after the mean, against a window of 58.8 ps, and hanging that leaf one level higher
made it later still. C7 keeps the port window, so the flow takes it. What stays over 80 ps
on estimates is upper nets of the tree: two nets of the builder's own long-wire buffers
(``wire11137``, loads 120 to 157 um away, 110 to 116 ps) and the accumulator's gated trees,
whose second-level buffers drive 13 to 17 loads over 60 to 90 um (85 to 94 ps). Splitting the
far loads of such a net onto a buffer of their own was tried and grouped loads that lie in
different directions (197 ps), so it was dropped. A probe with the builder's
``-distance_between_buffers 60`` had more slow pins (303) and was not taken.

Probe C8 (after F3, on the same placement and from the same synthesis as F4) halves such
nets instead: a clock net that drives buffers and whose loads span more than 60 um has its loads
split at the median along the longer side, each half of two or more loads behind a BUFx12f of
its own at the half's centre, and the halves are split again until each spans 60 um or less.
This adds one or two levels to the long branches, where the earlier try added a buffer beside
the far loads only. It added 216 buffers. On placement estimates, counted over every pin of
both trees by ``scripts/probes/tree_slew.tcl`` (the larger of SS and FF):

.. list-table::
   :header-rows: 1

   * - tree stage
     - tree pins over 55 ps
     - over 80 ps
     - worst
     - port registers from the mean, tree stage and global route
     - setup, hold at global route
     - hold buffers after the tree
   * - F4 (as C7)
     - 360
     - 44
     - 116.3 ps (``clkbuf_leaf_18_clk/A``)
     - +29.4 ps, -28.4 ps
     - 0.0, +2.9 ps
     - 1,641
   * - C8, long branches halved
     - 30
     - 9
     - 84.5 ps (lane 5's stage3 gate)
     - +45.7 ps, +58.5 ps
     - +1.2, -3.0 ps
     - 1,693

The nine pins left are lanes' stage3 and stage4 gate clock pins and the BUFx2 stages of the
gated-branch balance in front of them. The price is the port window: the long branches come
later, the mean moves from 443.5 to 470.2 ps at global route, and a lane's ``stage3_invalid``
register stands 58.5 ps after the mean against 58.8 ps, with no margin left for the routed
wires. C8 is not in the flow yet; it needs the balance and the port window to take the added
levels into account first.

Two faults came out on the way. The port window's step for late registers called
``get_lib_pins`` on a pin and failed as soon as a late register existed, which no earlier run
had; and a late leaf's registers, all moved one level up, loaded an upper net with 61 clock
pins (189 ps). Only a lone late register moves now.

Port delays after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC's helper for the mean clock arrival picks, when the SDC is read, a register pin that
stands for the mean. Every stage after the tree read the SDC before its parasitics, so the
pick was made on the bare tree. In C6 the pick stood 72 ps before the mean of the wired tree,
and the tree stage's hold repair buffered input paths for it (3,171 endpoints). The stages
now read the SDC against the clock edges first, and again, with the reference, once their
parasitics are loaded (``read_constraints`` in ``flow/corners.tcl``).

Port buffers
~~~~~~~~~~~~

In F2, 14 of the 666 port buffers sat over 100 um from their pins, among them the buffers of
``drn_rsp_data[510]`` (152 um) and ``[509]`` (135 um), whose clock-to-output the timing
models read 10.1 to 13.5 ps early: a Liberty model takes the wire beyond the last cell as a
lumped load. Placement now puts every port buffer at the core edge beside its pin, and on P6
all 1,047 are within 20 um of their pins, with placement timing and displacement as before.

F4 and F4n
----------

The build machine was replaced while F3's ECO stage ran, and every database went with it. F4
built everything again from commit ae4fd26 on the new machine, from synthesis to routing in
3 h 44 min (4 threads, routing at 6). Every figure up to routing equals F3's: 21,911 um2
placed, +2.5 and +4.2 ps after the tree, 0.0 and +2.9 ps at global route, 15 router
violations and -102.4 ps of setup after extraction. The flow repeats exactly at its pinned
thread counts.

The ECO stage on F4's routed database (E3) repaired on its estimates as follows: slew
violations 117 to 0, setup -100.3 to +1.1 ps, hold at SS -39.7 to +8.2 ps and at FF -28.9 to
+5.0 ps, with 110 rebuffers, 105 long-wire buffers, 60 slew buffers, 67 hold buffers and 81
resized cells; it then moved 242 dummy loads and cut 32 leaf nets with 46 buffer copies. Its
reroute of all 67,633 signal nets was at 41,421 violations after its first pass, which took
about an hour with other runs on the machine. Routing F4 had taken 154 minutes, so the
reroute, the route fix, the final stage and a whole sign-off run could not finish in the time
left. F4's routed database went through the final stage without the ECO, as F4n, while the
ECO ran, and the ECO was stopped after its first pass.

``signoff run`` on F4n: SIGNOFF FAIL, with routing and LVS failing and slack, clocks and
electrical open. Against F2, the last whole run before it (both without the ECO stage):

.. list-table::
   :header-rows: 1

   * - class
     - F2
     - F4n
   * - setup at SS
     - -78.0 ps, 360 endpoints, TNS -8.8 ns
     - -102.4 ps, 475 endpoints, TNS -15.4 ns (TT +87.2 ps, FF +146.5 ps)
   * - hold
     - -6.6 (SS) to -9.2 ps (FF), drain response buffer
     - -40.2 (SS), -31.9 (TT), -29.3 ps (FF), 3 to 20 endpoints, worst from ``scan_in[6]``
       to ``g_lane[14].u_lane.addend[20]/SI``
   * - signal slew over 320 ps, SS / TT / FF
     - 98 / 16 / 33 (worst 452 ps)
     - 117 / 36 / 50 (worst 374.5 ps)
   * - clock-pin slew at TT (60 ps)
     - 74.5 ps at ``u_ingress.g_entry[1].payload[170]``
     - 75.3 ps at the same register
   * - clock-tree pins over 80 ps, SS / TT / FF (own script)
     - 78 / 26 / 20, worst 141.5 ps at the root buffer's input
     - 65 / 25 / 17, worst 120.9 ps at a macro's leaf buffer (``clkbuf_macro_52898/A``; root
       buffer's input 88.4 ps)
   * - port registers from the mean at SS (58.8 ps)
     - 42.0 ps
     - 30.5 ps
   * - hold buffers in the routed database
     - 1,481
     - 1,858 (28 in chains, 192 before macros, 308 before scan inputs, 39 before other
       register inputs, 1,291 before logic)
   * - router violations, LVS
     - 0, clean
     - 15 (5 shorts, against the grid's vias in the centre strip), 4 shorts in LVS
   * - static drop VDD / VSS
     - 2.68% / 2.66%
     - 2.68% / 2.56%
   * - timing models against the block's timing, clock-to-output
     - 10.1 to 13.5 ps early at ``drn_rsp_data[510]`` and ``[509]`` (read-back fails)
     - within 0.4 ps at every corner (every read-back passes)

Two fixes show. With every port buffer at its pin, the models' clock-to-output agrees with the
block's timing, and that read-back's pending row is removed. In the tree stage, the root
buffer's input fell from 141.5 to 88.4 ps, and the register arrivals at SS spread from 380.7 to
455.0 ps (``make clock-arrivals``), with the port registers well inside their window. The
tree stage did not fix the builder's last level (probe C8 above) or the register at 75.3 ps.
Setup, hold and signal slew miss as in F2, and by more, without an ECO: the S4 loop is 102 ps
short on extracted wires where global route had it at 0.0 ps, and the routed clock wires put
a lane 14 scan input 40 ps short of hold. The 15 routing faults are the routing stage's own
and are what the route-fix stage is for. F2's routing had none; F4's placement differs (P6,
every port buffer at its pin), and the cause of the faults has not been traced.

Global route on fitted wire values, probes C9 and C10
-----------------------------------------------------

The wire RC record fitted layer values to F1's extraction, but only the ECO stage used them.
On F4's global-route database the estimates read (``scripts/probes/route_estimates.tcl``):

.. list-table::
   :header-rows: 1

   * - parasitics on F4's routing
     - setup at SS
     - TNS
     - hold
     - slew violations
   * - global route, platform values (what the stage repaired on)
     - 0.0 ps
     - 0
     - +2.9 ps
     - 0
   * - global route, fitted values
     - -79.4 ps
     - -15.6 ns
     - -25.4 ps
     - 136
   * - detailed route, extracted
     - -102.4 ps
     - -15.4 ns
     - -39.7 ps
     - 117

The fitted values see the misses that extraction shows, so the global-route stage now
repairs on them (commit 533655d), and the detailed route starts from a netlist whose
extracted timing should be nearly met. A first run of that stage on F4's tree (G1) started
its repair from -153.3 ps of setup and -41.7 ps of hold and was stopped after 50 minutes in
favour of C10 below, which has the new tree as well.

The clock trees. Sign-off's clock check passes F4n but one register (75.3 ps at TT, limit 60),
and the own script finds 65 tree pins over 80 ps at SS, worst 120.9 ps at the input of a macro's
leaf buffer. On F4n's extracted SS parasitics these pins sit on 16 nets: the level-3 net of the
register tree that also feeds two macro leaf buffers 70 um west of its other nine loads
(``clknet_3_3_0_clk_regs``, 130 um), the level-1 and level-2 nets of the accumulator's gated
trees (``result_clock``, ``stage3_clock``, ``stage4_clock``, 92 to 203 um), the lane 22
stage4 gate's first net, two nets of the builder's long-wire buffers from the root (158 um),
the root buffer's own input, and ``clknet_split_53``, whose far register is the one at 75.3 ps
at TT. A net of 150 um on M5 has some 4.3 kohm and 32 fF of wire with the fitted values, so its
far end is slow whatever drives it: such a net needs a wider wire or a repeater.

- Probe C9 gave every clock net that drives a buffer and spans more than 60 um, with a load
  over 55 ps, a copy of its driver at the centre of its far loads, fed from the driver's own
  input net, so the depth stays; three passes. On placement estimates (the larger of SS and
  FF, ``scripts/probes/tree_slew.tcl``) tree pins over 55 ps fell from 360 to 65, but over
  80 ps only from 44 to 36, with 196.3 ps at the input of a copy of the root's long-wire
  buffer: the copies' input nets grew. The tree stage's hold repair rose from 2 to 639
  buffers. Not taken.
- ``scripts/probes/trunk_rule.tcl`` gave every trunk net of F4's global-route database (one
  that a buffer drives and that drives a buffer, inverter or gate; 489 nets) a rule of twice
  the width and spacing on M4 to M7, the global routes unchanged. Global
  route's estimates see such a rule: tree pins over 80 ps fell from 101 to 33 (worst 125.0 to
  88.6 ps), and with three times the width to 25 (85.0 ps). All 33 left were on five level-2
  nets of the accumulator's gated trees.
- C10 (commit 533655d) is the tree stage with both, the copies kept to the last trunk level:
  a net that drives only leaf buffers over more than 100 um gets a copy of its driver for its
  far group (19 nets), and every clock net that drives a buffer, inverter or gate gets
  ``CLOCK_TRUNK`` (598 nets, the port's and the gates' output nets among them). The table
  comes from ``scripts/probes/route_estimates.tcl`` on both global-route databases.

.. list-table::
   :header-rows: 1

   * - at global route
     - tree pins over 80 ps, platform values
     - fitted values
     - port registers from the mean, platform / fitted (58.8 ps)
     - setup, hold after the stage's repair
   * - F4 (tree of C7)
     - 101, worst 125.0 ps
     - 261, worst 187.5 ps
     - -28.4 / +41.6 ps
     - 0.0, +2.9 ps (platform values)
   * - C10
     - 48, worst 89.3 ps
     - 93, worst 113.7 ps
     - +37.5 / +51.2 ps
     - +0.1, +4.4 ps (fitted values)

F4's extraction (65 pins over 80 ps at SS, worst 120.9 ps) lies between the two estimates for
the clock nets, since the fitted resistance carries the signal nets' routing factor of 1.51.
C10's repair on the fitted values took setup from -163.3 to +0.1 ps and hold from -14.2 to
+4.4 ps in about 40 minutes, with 177 slew buffers and 294 hold buffers (22,424 um2, 52%). Its
port registers stand 51.2 ps from the mean on the fitted values, within the 58.8 ps window. C10
is routed as run F6.

The ECO's route, runs F5 and F6
-------------------------------

F5 is the ECO stage on F4's routed database, then the route fix, the final stage and
sign-off, from a checkout of its own at each commit named below. Its repair repeats E3 exactly
(setup +1.1 ps, hold +8.2 ps at SS and +5.0 ps at FF, no slew violation on its estimates),
and changes 558 cells: 110 rebuffers, 105 long-wire buffers, 60 slew buffers, 67 hold buffers,
2 clones, 81 resized and 87 moved, besides the 46 leaf copies. E3's reroute of every signal
net had taken over an hour for its first pass alone, so the stage now routes a small change
alone, with every other wire kept:

.. list-table::
   :header-rows: 1

   * - start
     - commit
     - nets routed again
     - what happened
   * - 1
     - 533655d
     - 970 (pins changed, cells resized or moved, router faults)
     - stopped after 16 minutes on DRT-1231 at ``g_bank[1].u_bank.live[10]/SE``, an unchanged
       register; the script did not find the pin in the error, fell back to the full reroute,
       and was stopped for the fix
   * - 2
     - ad247bb
     - 3,032 (with the nets of 1,420 cells beside the changed ones)
     - over the limit of 3,000, so straight to the full reroute; stopped
   * - 3
     - 5196c99 (limit 6,000)
     - 3,032
     - stopped after 14 minutes on DRT-1231 at the same pin; the pin was not found in the log
       either, which had probably not been written out yet; fell back and was stopped
   * - 4
     - 4579d1b
     - 3,032
     - pin access computed again for every cell first: it found access points for all 242,740
       cell pins (none without one), and the route still stopped after 16 minutes on DRT-1231 at
       the same pin; fell back to the full reroute

Start 4 ruled out the stored access points. A probe on the repaired database then compared
every cell pin's preferred access point with the routing stage's: 136 pins had changed, all of
them on the 3,032 nets, and the failing SE pin's was unchanged, as were the cells within 3 um
of its register. So the neighbour rule keeps the access of changed cells consistent, but the
stop at ``live[10]`` has another cause inside the router, which is not known. The sign-off
tool's notes report the same stop on untouched nets in an ECO and clear those nets' wires
too, which is what the stage does.

At commit b009f7c the ECO became two stages, the repair (``5_3_eco_repair.odb`` with the
list of touched nets beside it) and the route, so that a route that stops starts again
without the 45-minute repair. Each router start copies its messages to a file of its own,
which is closed before it is read, and the extra pin-access call is gone. F5's route then
ran from the kept repair:

.. list-table::
   :header-rows: 1

   * - start
     - nets without wires
     - what happened
   * - 5.1
     - 3,032
     - stopped in the first pass on DRT-1231 at ``g_bank[1].u_bank.live[10]/SE``; the pin was
       read from the start's messages and its net ``net11113`` lost its wires too
   * - 5.2
     - 3,033
     - 33,708 violations after the first pass and 13,073 after the second, then stopped in
       the third on DRT-1231 at the SI pin of ``g_lane[0].u_lane.addend[13]``, whose net
       ``_008759_`` lost its wires too
   * - 5.3
     - 3,034
     - 39,604, 18,968, 17,644, 15,322, 14,623, 14,209, 13,955, 13,814 and 13,682 violations
       after passes 1 to 9; stopped by hand, since 15 passes would have left over 20
       violations and fallen back to the full reroute, which could not end within the time
       left

The retry works, but the route with the other wires kept does not converge here: F4's full
route had 821 violations after its eighth pass, where start 5.3 had 13,814, and each of its
passes cost as much as a full route's (18 and 17 minutes for the first two). With E3's
18,050 after four passes, two large changes have now failed the same way. Since commit
8954b5f only a change of at most 1,000 nets, a third of F5's, is routed with the other wires
kept; a larger one goes straight to the full reroute. F5 reached no final database.

F6 is C10 routed: the routing stage of commit 533655d on C10's global-route database, at six
threads. Its first start was cut off before the end; the stage ran again from the same
database and repeated that start's counts exactly. Its router counts per pass are
above F4's, with the wider trunk wires and the cells that the global-route repair added (177
slew buffers, 173 setup buffers, 294 hold buffers):

.. list-table::
   :header-rows: 1

   * - router violations after pass
     - 1
     - 2
     - 3
     - 4
     - 6
     - 8
     - 10
     - 12
     - 16
   * - F4
     - 38,713
     - 13,396
     - 13,047
     - 3,587
     - 1,483
     - 821
     - 534
     - 171
     - 15
   * - F6
     - 55,867
     - 21,373
     - 20,852
     - 9,170
     - 4,608
     - 3,226
     - 2,215
     - 1,296
     - 745
   * - F6, Rect Only
     - 3,417
     - 2,229
     - 2,119
     - 1,490
     - 1,143
     - 900
     - 760
     - 694
     - 562

F4 had no Rect Only violation. In F6 they are 562 of the 745 left after the last pass, on M4
and M5 with a few on M7, and in the router's report of the fifth pass all 1,143 lie on 157
nets, every one of them a clock net of the rule ``CLOCK_TRUNK`` (the nets with the most:
``clknet_2_2_0_u_accumulate.stage3_clock``, ``clknet_0_u_drain.g_response[0].entry_clock``).
The cause is the rule: twice the width is 0.048 um on M4 and M5 and 0.064 um on M6 and M7,
while the kit's technology LEF allows only the widths of its table on these layers
(``LEF58_WIDTHTABLE``: 0.024, 0.12, 0.216 um and up on M4 and M5; 0.032, 0.16 um and up on M6
and M7) and only rectangles (``LEF58_RECTONLY``), which the joints of such a wire with the vias
and branches of the default width most likely break. The trunk probe and C10 judged the rule on
global route's estimates, which see neither property. The rule has to go; the next tree must
keep the trunk wires legal and still short:

- Spacing alone (``-spacing "M4:M7 *2"``, the width as drawn) is legal and lowers the coupling
  capacitance. Whether global route's estimates see spacing was not checked; an extracted route
  does.
- The fitted values make M6 and M7 about 35% less resistive than M4 and M5 (18.0 and 18.9
  against 27.6 and 28.7 ohm/um, ``flow/wire_rc.tcl``), so the trunks could go up: the clock
  nets' layer range starts at M4 today (``min_clock_routing_layer``). Probe L1
  (``scripts/probes/clock_layers.tcl``) ran global route on F6's tree database with that range
  at M6 to M7 and without the rule. It met overflow, and was still in its 25th extra round after
  more than 40 minutes when it was stopped, against 5 rounds for F6's own global route. Whether the range also reaches
  the leaf nets, which would explain it, is not settled.

F6's extraction at the end of its routing stage (excerpts in ``f6_route.txt``) is the first of
a netlist that global route repaired on the fitted values. Setup is -15.3 ps at SS (TNS -165
ps), against -102.4 ps (TNS -15.4 ns) for F4; hold is -7.3 ps, against -39.7 ps; 91 pins exceed
the slew limit (worst 395.3 ps at ``_078541_/C``), against 117. The port registers stand at
most 42.2 ps from the mean, inside the 58.8 ps window. So the fitted values close most of the
gap between global route and extraction that class 3 named, and what is left is the ECO's to
repair. The project's clock-slew script, run on the routed database with that extraction at
each corner's Liberty, finds 35 tree pins over 80 ps at SS (worst 111.9 ps at
``clkbuf_copy_7/A``, a driver copy of the tree stage), 15 at TT and 15 at FF, against 65, 25 and 17 for F4n
(worst 120.9 ps); the others that it names first are the root buffer's input (80.2 ps) and the
inputs of buffers on the ingress entries', the accumulator's and the lanes' stage-4 gated
trees. These wires include the trunk rule's illegal ones, so the figure is what the rule would
give, not what a legal tree will. The ECO's repair of F6 began at commit 8fe3349 and was
stopped before it finished; F6 as a whole cannot be signed off with the trunk rule's faults.

The trunk rule after F6, probe N1 and trees C11 and C12
-------------------------------------------------------

Which nets are slow. ``scripts/probes/slow_tree_nets.tcl`` on F6's routed database and its
extraction at SS lists the 19 nets of the clk tree with a load over 70 ps. They are of three
kinds:

- the first net of each ingress entry's gated tree (``clkbuf_0_u_ingress.g_entry[k].entry_clock``,
  a BUFx12f with four loads whose pins span 188 to 203 um); its far loads are the tree
  stage's driver copies, 96 to 101 um away, at 83.0 to 111.9 ps;
- the level-1 and level-2 nets of the accumulator's gated trees (``stage3_clock``,
  ``stage4_clock``, ``result_clock``), spanning 137 to 203 um, at 70 to 98 ps, and the
  builder's own long-wire buffers from the root (``wire11137``, ``wire11138``, loads 136 to
  157 um away, 75 to 80 ps);
- the first nets of the lane 22 and lane 26 stage4 gates, which span only 56 and 62 um and
  still read 82.0 and 100.0 ps.

So the cause is the length of the trunk nets, as the rule's comment said, and the fix is to
make them shorter or less resistive with wires that the kit allows.

Probe N1 (``scripts/probes/ndr_route/run.sh``) routed a small placed design of the same
stack (1,322 cells in a 150 um core, a tree of seven BUFx12f trunk nets 40 to 100 um long
under M5 to M7 straps), four threads, once for each rule on the trunk nets:

.. list-table::
   :header-rows: 1

   * - rule on the trunk nets
     - clock layers
     - Rect Only after the first pass
     - violations at the end
     - widths drawn on M4 and M5
   * - twice the width and spacing (F6's rule)
     - M4 to M7
     - 35
     - 0
     - 0.048 um (not in the table)
   * - twice the width and spacing (F6's rule)
     - M6 to M7
     - 213
     - 18, all Rect Only (3 on M4, 15 on M5), after all 64 passes
     - 0.048 um
   * - 0.12 um on M4 and M5, 0.16 um on M6 and M7, twice the spacing
     - M4 to M7
     - 33
     - 0
     - 0.120 um
   * - the same
     - M6 to M7
     - 30
     - 0
     - 0.120 and 0.160 um
   * - twice the spacing, width as drawn
     - M4 to M7
     - 0
     - 0
     - 0.024 um

The spacing rule never made a Rect Only fault. The kit's widths made some in the first
passes, which the router then cleared; F6's rule did too where it had room, and stuck where
it had not, as in F6. The router drew 0.048 um wires and counted no fault for their width, so
its count is no evidence of the width table: only the kit's DRC is. That check was started on
the probe's layout and stopped at the probe's time limit without a result. The probe also
settles L1's open question: a clock net that drives register pins routes on the signal
layers, and only nets that drive buffers alone follow the clock layer range, so L1's overflow
came from the trunk nets on M6 and M7 alone. The probe's design is sparse (M4 and above under
1% used), so a crowded block may converge less readily.

Commit e78dd3c therefore keeps ``CLOCK_TRUNK`` with twice the spacing and the drawn width.
Two trees were built from F4's placement with it, each followed by the global-route stage
(four threads each, side by side): C11 is the tree stage of that commit, and C12 adds the long
branch halving of probe C8 (``CTS_BRANCH_LENGTH`` 60 um, ``flow/cts_branches.tcl``).

At global route, with the fitted values that the stage repairs on
(``scripts/probes/route_estimates.tcl`` and the stage's own report):

.. list-table::
   :header-rows: 1

   * - at global route
     - tree pins over 80 ps, fitted values
     - port registers from the mean (58.8 ps)
     - setup, hold after the stage's repair
     - hold buffers of the stage
   * - C10 (F6's tree, twice the width)
     - 93, worst 113.7 ps
     - +51.2 ps
     - +0.1, +4.4 ps
     - 294
   * - C11, twice the spacing
     - 138, worst 178.2 ps
     - +78.1 ps
     - -15.3, -16.8 ps
     - 42
   * - C12, C11 with the long branches halved
     - 30, worst 131.5 ps
     - +77.6 ps
     - -21.4, +1.1 ps
     - 242

On these estimates both trees miss the port window by about 19 ps, and C11 misses the stage's
hold limit (-5 ps): its worst hold path runs inside the accumulator, from
``g_select[9].gap[2]`` to ``operand3_data[292]``, with the capture clock 110 ps after the
launch clock at FF. The stage stopped on that limit, as it should.

Whether these clock figures are real is the question. The wire RC record found that the
global-route estimate puts the clock trees about 100 ps late on average, with 12.5 ps of
scatter from register to register that extraction does not have, since it reads every net
with one set of layer values that carry the signal nets' routing factor. F6 bore that out: 93
tree pins over 80 ps at global route against 35 on its extraction, and the port registers at
+51.2 ps against +42.2 ps. Probe ``scripts/probes/clock_estimates.tcl`` reads a global-route
database twice: as the stage does, and with the trunk nets (598 in C11, 827 in C12) estimated
as at placement with the clock wire values, which the wire RC record found within 4% of
extraction for long clock nets, and every other net from its guides:

.. list-table::
   :header-rows: 1

   * - global-route database
     - estimate of the trunk nets
     - setup
     - hold
     - tree pins over 80 ps
     - port registers from the mean
   * - C11
     - guides, fitted values
     - -15.6 ps
     - -16.8 ps
     - 138, worst 178.2 ps
     - +78.1 ps
   * - C11
     - as at placement, clock values
     - +47.1 ps
     - -59.8 ps
     - 34, worst 101.7 ps
     - +40.4 ps
   * - C12
     - guides, fitted values
     - -21.4 ps
     - +1.2 ps
     - 30, worst 131.5 ps
     - +77.6 ps
   * - C12
     - as at placement, clock values
     - +48.9 ps
     - -70.8 ps
     - 0, worst 79.2 ps
     - +45.6 ps

With the trunks read as at placement, C12 has no tree pin over 80 ps and its port registers
stand within the window, but hold falls to -70.8 ps at the SRAMs' write data inputs
(``g_bank[3].u_bank.u_data_low`` ``wd_in``, 50 ps of hold time in the macro's view), whose
clock now arrives 110 ps after the launching registers': the macros' leaf nets are not trunk
nets and stay on the slower estimate, so the mixed reading is not consistent either. Neither
reading is extraction, so both trees were routed to settle it (F7a and F7b below). C11's
route starts from the database that its global-route stage wrote when it stopped
(``5_1_global_route_failed.odb``), as a probe.

F7a and F7b are C11 and C12 routed with the routing stage of commit e78dd3c. They started at
six threads each, side by side. Two routes side by side ran slowly (F7b's first pass took 42
minutes), too slowly to end within the working day, so F7a, whose tree had missed the stage's hold limit,
was stopped in its second pass, and the machine went to F6's ECO repair below and to F7b, which
started again at twelve threads. At twelve threads the first pass reached 40% in 5.7 minutes,
against 12.4 at six, with the same violation count (12,143) at that point; routing and the ECO
run at twelve threads since commit 2912c5e. F7b's router counts after each pass, against F4's
and F6's; F7b was still routing when this record was written, and it is cut off at the stop of
the machine's runs:

.. list-table::
   :header-rows: 1

   * - router violations after pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - F4
     - 38,713
     - 13,396
     - 13,047
     - 3,587
     - 2,012
     - 1,483
     - 975
   * - F6 (twice the width)
     - 55,867
     - 21,373
     - 20,852
     - 9,170
     - 6,202
     - 4,608
     - 3,852
   * - F7b (C12, twice the spacing)
     - 46,388
     - 16,332
     - 16,100
     - 5,537
     - 3,262
     - 2,324
     - 1,650

F7b's first pass took 21.9 minutes at twelve threads and its fifth 8.2. It converges as F4's
did, a pass or so behind, where F6 had stalled on Rect Only faults.

F6's ECO repair
---------------

The ECO's repair (``flow/eco.tcl`` of commit 8fe3349, unchanged since) ran on F6's routed
database and extraction at six threads, as run F6e, in 10 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at SS, FF
     - slew violations
   * - F6 extracted
     - -15.3 ps
     - -1.0, -7.3 ps
     - 91
   * - slew repair (59 buffers on 41 nets)
     - -15.3 ps
     - -1.0, -7.3 ps
     - 0
   * - setup repair (7 buffers, 4 cells resized)
     - +1.3 ps
     - -1.0, -7.3 ps
     - 0
   * - hold repair, then a second round of both
     - +1.3 ps
     - +8.0, +5.0 ps
     - 0

It changed 349 cells (85 moved, 148 hold buffers by the database's count, where the repair's
closing messages say 7 and 3, 46 copies of clock leaf buffers, 35 long-wire,
24 slew and 7 setup buffers, 4 resized), moved 242 of the tree builder's dummy loads beside
their drivers, and named 221 nets from the routing stage's last report. That touches 782
signal nets, and 2,024 with the nets of the 837 cells beside the changed ones, so the ECO's
route would take the full reroute (limit 1,000). Against F4's ECO (E3 and F5: 558 cells, 3,032
nets), the change is smaller because global route repaired on the fitted values. F6's
tree keeps the rule of twice the width, which the kit does not allow, so F6e was not routed;
its figures show what the ECO's repair does to a netlist of this flow.

Not done
--------

- The ECO stage and the route-fix stage through a whole run. On F2 the ECO's reroute made
  timing worse (E1) and then better (E2, -59.6 ps), and on F4 it repaired everything on its
  estimates (E3, F5) but no reroute of it has yet been extracted; the route-fix stage has not
  run yet.
- A legal trunk rule through extraction: F7b (C12) had not finished routing (see above).
- The ECO on a netlist that global route repaired on the fitted values (F6's repair was
  stopped), and the ECO's full reroute through extraction.
- The DRC figures come from the kit deck on the windows that sign-off samples (94 of 468).
