# Mahseer-ARE

Mahseer-ARE is the block-scaled FP8 gradient reduction engine of one scale-up port of a
training accelerator. It takes updates of 32 FP8 gradients (E4M3 or E5M2) with a shared E8M0
scale, aligns them to the stored block scale of their line with stochastic rounding, and adds
them into 256 lines of 32 signed 16-bit accumulators, rescaling a whole block by one bit when a
lane would overflow. A drain port returns finished lines and can empty them. The block is one
flat hardened macro, `mahseer_are`, on ASAP7 with a seven-layer stack (M1 to M7) at 850 MHz,
with 12 SRAM macros.

<img src="runs/routed.png" width="360" alt="routed layout of run F4n: signal wires on M2 to M7 over the cells and macros">

The picture is the routed design of run F4n (see [runs](runs/README.rst)): the west band with
the update pins, ingress buffer and lanes, column A (mirrored), the 38 um centre strip, column B
and the east band with the drain port. M5 and M7 (pink) carry the strip's buses north to south,
and M6 (blue) crosses the macro columns.

**The block is not signed off, and release 1.0 has not been cut.** The latest whole
`signoff run` is on run F4n, F4's routed database taken through the final stage without the
ECO stage, and it ends SIGNOFF FAIL: routing and LVS fail (15 router violations, 5 of them
shorts, and 4 shorts in LVS), and slack, clocks and electrical are open. Setup at SS misses by 102.4 ps in
the S4 forwarding loop, hold by up to 40.2 ps at a few scan and lane inputs, 117 signal pins
exceed the slew limit at SS, one register sees 75.3 ps of clock slew at TT, and the
clock-slew script finds 65 tree pins over 80 ps at SS. The ECO stage repaired setup, hold and
slew on its estimates for F4 (run E3), but its reroute was stopped before the end, and the
route-fix stage after it has not run yet; a clean `make signoff` runs both, which F4n did not. Parasitics, power, the IR
drop, the kit's DRC, equivalence, the bench, coverage and mutants pass.

Since F4n the flow has changes that no whole run has taken yet. The global-route stage
repairs on wire values fitted to extraction, which read F4's routing -79.4 ps where the
platform's read 0.0 ps (extracted: -102.4 ps); routing run F6, the first to take it,
extracts at -15.3 ps, and the ECO's repair of F6 (F6e) reads +1.3 ps of setup, +5.0 ps of hold
and no slew violation on that extraction. The tree stage gives long last-level nets a copy of
their driver and halves branches longer than 60 um (tree C12). Its trunk rule doubles the
spacing and keeps the drawn width: twice the width, the first form, is not one of the kit's
allowed widths on M4 to M7 and left Rect Only faults in F6 (562 of its 745 router
violations). The ECO stage is two stages, the repair and the route, and routes a change of at
most 1,000 nets with the other wires kept; run F5 showed that a larger one (3,032 nets) does
not converge so. Routing and the ECO run at twelve threads. See [runs/closure.rst](runs/closure.rst).

## Targets and results

Figures are from run F4n unless the row says otherwise: F4's stages from a clean build of
commit ae4fd26 up to routing, the final stage, the sign-off run and the own scripts at commit
4bee8a2, and the views at commit fff9c43. No file that those stages read changed between the
three commits. F4n did not take the ECO stage.

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 850 MHz (1176 ps) | setup -102.4 ps at SS, 475 of 20,527 endpoints, TNS -15.4 ns, in the S4 loop; +87.2 ps at TT, +146.5 ps at FF | signoff slack, F4n | open |
| hold, 8 ps uncertainty | 0 ps | -40.2 ps (SS), -31.9 ps (TT), -29.3 ps (FF), 3 to 20 endpoints, worst from `scan_in[6]` into lane 14, both modes | signoff slack, F4n | open |
| receive-layer, drain and register port budgets | 765, 530, 2500 ps | port paths met at every corner (output setup +135.5 ps at SS); the setup misses are inside the block | signoff slack, F4n | met |
| port registers within 5% of the period of the mean | 58.8 ps | 30.5 ps (SS), 27.3 ps (TT), 25.2 ps (FF) | signoff clocks, F4n | met |
| clock-pin slew at TT | 60 ps | 75.3 ps at one register (`u_ingress.g_entry[1].payload[170]`) | signoff clocks, F4n | open |
| clock-tree slew, SDC limit | 80 ps at every pin of the trees | 65 pins over at SS (worst 120.9 ps, at a macro's leaf buffer), 25 at TT, 17 at FF | own script, F4n | open |
| signal slew and capacitance | Liberty's limits | 117 pins over 320 ps at SS (worst 374.5 ps), 36 at TT, 50 at FF; capacitance met | signoff electrical, F4n | open |
| updates a cycle, random lines and lines in sequence | at least 0.99 | 0.9988 | signoff bench, F4n | met |
| updates a cycle with one drain per eight updates | at least 0.92 at depths 2 to 6 | 0.9838 (depth 2); 0.9838 to 0.9985 at depths 2 to 6 on commit be03372 | signoff bench, F4n; `make depths` | met |
| update-to-completion latency without contention | at most 10 cycles | 7 cycles | signoff bench, F4n | met |
| cells | about 48,000 in the requirements; 64,000 planned (see the plan, Size) | 61,868 synthesized, 66,028 placed and routed | signoff size, F4n | met against the plan |
| outline and utilization, 3:2 | 48% at the floorplan, die at most 45,350 um2 | die 174.96 x 259.20 um (45,350 um2), 47.9% at the floorplan, 51.4% in the final database | own check and signoff goals, F4n | met |
| SLVT share of cells | at most 32% | 9.3% (6,170 of 66,028) | own check, F4n | met |
| static IR drop from the bump landings | at most 3% per rail | VDD 2.68% (16.9 mV), VSS 2.56% (16.1 mV), with the workload's activity | signoff ir, F4n | met |
| layers | M1 to M7 only | no shape above M7 and no via above V6 in the GDS | own check, F4n | met |
| routing, LVS, kit DRC | clean, no DRC class beyond a stock block's | 15 router violations (5 shorts, M2 and M3 against grid vias in the centre strip), 4 shorts in LVS; no kit-deck class beyond a stock block's on the windows that sign-off samples | signoff routing, lvs, drc, F4n | open |
| M7 straps continue the top level's grid | published rule | 140 straps where the rule puts them, no M7 shape wider than 640 nm | own check, F4n | met |
| RTL coverage | 90% lines and branches | 100% lines, 98.2% branches | signoff coverage, F4n | met |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | signoff mutants, F4n | met |
| gate-level simulation, equivalence | pass | bench on the synthesized and final netlists; final netlist equal to the synthesized one and to the RTL | signoff gatesim, equiv, rtl, F4n | met |

The macros have only typical views, so paths through them and the IR drop are estimates.

## Sign-off

`signoff run signoff/mahseer_are.toml -j 6 --record` ran whole on F4n in 62 minutes, with
other runs on the machine, from a second checkout of commit 4bee8a2 whose build folder held
F4n's final database. That checkout had no locked limits beside it, so its `lock` check was
not applicable; the limits in `signoff/` are the locked ones, and CI's `signoff lock` compares
them. The verdict is SIGNOFF FAIL: routing and lvs fail, and slack, clocks and electrical are
open, each open item listed in `signoff/pending` with its figure and cause. Routing and LVS
have no pending row: their faults are for the route-fix stage, which F4n did not take. The
record of the run is [runs/closure.rst](runs/closure.rst), and its main figures are in
`runs/signoff.csv`. There is no `tool:` row: every miss is the design's.

`signoff run --release` has not been run: it needs a whole run of the release commit, and no
commit's `make signoff` has yet finished.

The design is one flat level, so there is no flat timing across a hierarchy to add.

The project's own scripts (`make signoff-own`) on F4n:

| script | result on F4n |
|---|---|
| SLVT share | 9.3%, pass |
| no shape above M7, no via above V6 | pass |
| M7 straps against the published rule, no M7 wider than 640 nm | 140 straps, 20 VDD and 15 VSS landing sites, pass |
| utilization against the outline | 47.9% at the floorplan, pass |
| clock-tree slew against the SDC's clock-path limit, each corner and mode | fail, 65 pins over at SS, 25 at TT, 17 at FF |
| scan shift of the final netlist, 8 chains | 9,230 bits, 0 mismatches, pass |

Each script fails on its bad input (`make signoff-own-cases`), and on F4n all seven cases
failed as they should, the clock-slew and scan-shift cases included.

The hand-off views of F4n (`make views VIEW_RUN=F4n`, at commit fff9c43) were all written and
read back, and every read-back passes. With the port buffers at their pins, the timing models'
clock-to-output now agrees with the block's own timing within 0.4 ps at every corner, where
F2's missed by 10 to 14 ps ([runs/views.rst](runs/views.rst)). The views are trial views until
a run closes.

## RTL freeze

The RTL was frozen at commit be03372. One change followed, for a reason from F1's slack report:
the accumulator registers its own one-hot bank select and forwarding selects, one copy for each
32-bit slice (plan, RTL freeze). The outline is frozen: a die of 174.96 x 259.20 um and a core
of 170.64 x 254.88 um (2.16 um margin). The M7 rule that the top level continues: tracks at
x = 0.016 + 0.064n um; a VDD bundle centred on the track nearest x = 12.5 + 50k um and a VSS
bundle on the track nearest x = 37.5 + 50k um; twenty 0.544 um straps at 0.64 um in each
bundle. The chip's bumps land on the bundles at (12.5 + 50i, 12.5 + 50j) um for VDD and
(37.5 + 50i, 37.5 + 50j) um for VSS; the block draws no pad.

## Status

Closed since F1: the M7 pads and their DRC errors, the names that broke parasitics, power and
IR, and the IR drop on the layout. Since F2: the clk port's long wire to the root buffer
(141.5 to 88.4 ps at SS), and the port buffers far from their pins, with which the timing
models' read-back now passes. The flow repeats exactly:
F4, built again from scratch on a new machine, matched F3's figures up to routing.

Open, with the next step for each:
- setup in the S4 loop (-102.4 ps), hold (-40.2 ps) and signal slew: the global-route stage
  now repairs on the fitted wire values (C10: +0.1 ps and +4.4 ps on them), and the ECO stage
  repairs what the extraction still shows (E3 and F5: +1.1 ps, +8.2 ps at SS and +5.0 ps at FF,
  no slew violation on its estimates). F6, the first routed run of a netlist repaired on the
  fitted values, extracts at -15.3 ps setup, -7.3 ps hold and 91 slew pins (F4: -102.4 ps,
  -39.7 ps, 117). Next: the ECO on such a run, then its reroute.
- the ECO's route: a change of more than 1,000 nets goes to the full reroute of every signal
  net, over two hours for F4. The route with the other wires kept, tried on F5's 3,032 nets,
  stopped twice on DRT-1231 at pins whose nets had kept their wires; it now clears such a net
  and starts again, but its third start was still at 13,682 violations after nine passes.
- clock-tree slew and the trunk rule: F6's routed tree has 35 pins over 80 ps at SS (worst
  111.9 ps; F4n: 65, 120.9 ps), with a trunk rule that the kit does not allow. The rule now
  doubles only the spacing (probe N1: no Rect Only), and long branches are halved: at global
  route tree C12 reads 30 tree pins over 80 ps on the fitted values (C11, without the halving:
  138), and none with the trunk nets read as at placement, whose clock values the wire RC
  record found within 4% of extraction. Its port registers read +77.6 ps from the mean on the
  fitted values and +45.6 ps so (window 58.8 ps). Next: C12's routing (F7b), whose extraction
  settles both.
- routing faults and LVS shorts (15 and 4 in F4n): the route-fix stage reroutes the nets that
  the ECO's last report names; it has not run yet.
- a clean `make signoff` from one commit, then release 1.0 with `signoff run --release`. With
  the full reroute in the ECO, that was estimated at about 7.5 hours at six threads; at twelve
  the first routing pass takes half as long, and a whole run has not been timed. The stages
  are kept by content, so a run can go on from the last stage built.

## Using it

Required tools, as installed on the build machine: `signoff` (the sign-off command, which
judges everything the project builds), OpenROAD and OpenROAD-flow-scripts, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Rumur (for the protocol models only) and the
ASAP7 kit.

| command | what it does |
|---|---|
| `.ci/run` | the test command: what CI runs (sign-off of the sources, bench, coverage and mutants, the four-state check, the flow through global placement with its checks, and the early sign-off) |
| `make tech` | builds the seven-layer platform from the installed kit under build/tech |
| `make flow-place` | synthesis, floorplan, macros, pins, grid, taps, scan, placement |
| `make flow-gds views` | clock trees, routing, final database, GDS, LEF and Liberty abstracts |
| `make signoff` | everything from a clean checkout, then `signoff run` and the project's own scripts |
| `make flow-picture flow-picture-routed` | the placed and routed pictures |
| `make model` | the Murphi models and the cycle count (outside CI, about 9 minutes) |
| `make depths` | the bench's throughput at every `INGRESS_DEPTH` from 2 to 6 |
| `make fourstate` | the four-state reset check in Icarus, and its bad case |

Stages run at `THREADS` threads (4 by default, as for every run). Detailed routing, the ECO's
repair and route and the route fix always run at twelve (`ROUTE_THREADS`), because the router's result depends on its thread
count. F4n did not take the ECO or the route-fix stage: its final database is the routed one,
filled and extracted, so a clean `make signoff` runs three stages more than F4n did.
A stage is redone when the content of a source that it reads changes, not when only its date
does: each source has an MD5 stamp under build/content that is rewritten only when the sum
changes, so a new checkout over a kept build folder redoes nothing that it does not have to.
`make hold-buffers HOLD_DB=...` counts the hold buffers of a database by what they drive. `make views VIEW_RUN=name` writes the hand-off
views with the run's name and the commit in each, and reads each back; `make views-cases`
plants a fault in each kind of view.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, scheduler, size, floorplan, budgets and power grid
- [doc/interface.rst](doc/interface.rst): what the ports and registers do
- [doc/integration.rst](doc/integration.rst): what the chip's top level needs
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [doc/models.rst](doc/models.rst): the protocol models
- [runs/README.rst](runs/README.rst): the runs and their records
