# Mahseer-ARE

Mahseer-ARE is the block-scaled FP8 gradient reduction engine of one scale-up port of a
training accelerator. It takes updates of 32 FP8 gradients (E4M3 or E5M2) with a shared E8M0
scale, aligns them to the stored block scale of their line with stochastic rounding, and adds
them into 256 lines of 32 signed 16-bit accumulators, rescaling a whole block by one bit when a
lane would overflow. A drain port returns finished lines and can empty them. The block is one
flat hardened macro, `mahseer_are`, on ASAP7 with a seven-layer stack (M1 to M7) at 850 MHz,
with 12 SRAM macros.

<img src="runs/routed.png" width="360" alt="routed layout of run F14: signal wires on M2 to M7 over the cells and macros">

The picture is the routed design of run F14, the present RTL (see [runs](runs/README.rst)): the west band with
the update pins, ingress buffer and lanes, column A (mirrored), the 38 um centre strip, column B
and the east band with the drain port. M5 and M7 (pink) carry the strip's buses north to south,
and M6 (blue) crosses the macro columns.

**The block is not signed off.** Release 1.1 goes out from run F12 ([doc/release.rst](doc/release.rst);
git tag `release-1.1`), the layout of the RTL before its last change: the register port's read
data register no longer has a reset (see RTL freeze). Run F14 is the layout of the present RTL.

**Run F14** (`make` from an empty build folder at commit 3952f97, continued stage by stage up
to commit 90fc748, with the flow's scripts as at 305f9b2; [runs](runs/README.rst), closure
record): its ECO route left 1 router fault after 25 passes (F12: 47), and LVS and the kit's DRC
(on the 94 of 468 windows that sign-off samples) find nothing on it. It misses setup at SS by 11.6 ps (11 endpoints) and the slew limit at 10 pins at SS
(worst 356.8 ps against 320 ps), both on wires that the ECO's full reroute made longer than the
global route that its repair timed. Its hold meets (+4.3 ps at FF). The project's clock-tree
slew script finds one clock pin at 82.0 ps at SS against 80 ps, and sign-off's clocks check 3 clock
pins over 60 ps at TT (worst 77.9 ps), the worst at the same pin of the ingress buffer. F14 holds 2,435 hold buffers
(F12: 2,538).

`signoff run signoff/mahseer_are.toml -j 8 --record` ran whole on F14 at commit 90fc748 and
ended SIGNOFF FAIL, since its pending list was still F12's. Slack and electrical failed on
F14's misses, clocks on the clock-pin slew at TT. Routing failed on its one fault. LVS and DRC failed only on F12's rows, under
which nothing failed. `signoff/pending` now holds one row for each item that failed on F14
(commits 7497f47 and the next). A second whole run at commit 6c1b9a4, on F14's final
database written again at that commit (the same figures), ended **SIGNOFF OPEN**: 24 checks
passed, and routing, slack, clocks and electrical are open, each failing item on its row of
that list; LVS and DRC passed. The own scripts, their cases, the views (run F14, commit
6c1b9a4) and their cases ran beside it, with the same results as before. Both runs' result
lines are in `runs/f14_signoff.txt`.

A repair on F14's routed extraction followed (run F15, commit dfc77a0, `LATE_REPAIR=1`): it
met its estimates (setup +10.3 ps, no slew miss, the three clock pins moved to nearer leaves),
but the route of its 611 touched nets with every other wire kept left 170 router faults, 162
of them in the centre strip, and setup at -18.5 ps after the Vt swaps. F14 stays the layout of
the present RTL. Next: room in the centre strip (fewer sinks for each select buffer, a lower
density beside the banks' pin edges), which needs the chain from placement to routing again.

## Targets and results

This table is release 1.1's, run F12 (the RTL before its last change); run F14's figures are
above and in `runs/f14_signoff.txt`. Figures are from run F12 unless the row says otherwise: tree C12 (the tree stage of commit
e78dd3c with the branch length that the flow sets by default since bb18176) and its global
route, routed by `make signoff` at commit e600599 (run F8), repaired by the ECO stage and
routed again in full by `make signoff` at commit 1b16f4b (run F9), then the Vt-swap stage, the
final stage, GDS, the views, the sign-off runs and the own scripts at commits da5504f and
0e04f96 (F12; F10 and F11 were the same database with fewer Vt swaps).

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 850 MHz (1176 ps) | +6.8 ps at SS (`g_lane[29].u_lane.addend[17]` into `u_accumulate.operand4_scale[6]`), +122.1 ps at TT, +179.2 ps at FF; F9 missed by 1.1 ps at SS before the Vt swaps | signoff slack, F12 | met |
| hold, 8 ps uncertainty | 0 ps | +11.8 ps (SS), +10.2 ps (TT), +6.2 ps (FF, worst `u_drain.read_id[2]` into `u_drain.g_response[1].entry[538]`), both modes; F10 missed by 1.4 ps at FF before the hold swaps | signoff slack, F12 | met |
| receive-layer, drain and register port budgets | 765, 530, 2500 ps | outputs met at every corner (output setup +157.3 ps at SS, output hold +35.9 ps at FF); the worst setup paths are inside the block; the input paths were not read out on their own | signoff slack, F12 | outputs met |
| port registers within 5% of the period of the mean | 58.8 ps | 48.0 ps (SS), 39.6 ps (TT), 34.9 ps (FF) | signoff clocks, F12 | met |
| clock-pin slew at TT | 60 ps | 44.6 ps (worst, `u_accumulate.operand4_data[15]`) | signoff clocks, F12 | met |
| clock-tree slew, SDC limit | 80 ps at every pin of the trees | none over; worst 66.4 ps at SS (`clkbuf_0_clk/A`), 62.6 ps at TT, 62.1 ps at FF, both modes | own script, F12 | met |
| signal slew and capacitance | Liberty's limits | none over; worst 302.5 ps at SS (`_067763_/A`), 287.9 ps at TT, 293.5 ps at FF; capacitance met; F9 had 3 pins over at SS before the Vt swaps | signoff electrical, F12 | met |
| updates a cycle, random lines and lines in sequence | at least 0.99 | 0.9988 | signoff bench, F12 | met |
| updates a cycle with one drain per eight updates | at least 0.92 | 0.9838 at `INGRESS_DEPTH` 2 (six entries, the delivered buffer); 0.9838 to 0.9985 at `INGRESS_DEPTH` 2 to 6 (6 to 10 entries), `make depths` at commit ef209f5 | signoff bench, F12; `make depths` | met |
| update-to-completion latency without contention | at most 10 cycles | 7 cycles | signoff bench, F12 | met |
| cells | about 48,000 in the requirements; 64,000 planned (see the plan, Size) | 61,868 synthesized; 67,481 placed and routed, 56,873 of them without buffers and ties (the size check's count) | signoff size, own check, F12 | met against the plan |
| outline and utilization, 3:2 | 48% at the floorplan, die at most 45,350 um2 | die 174.96 x 259.20 um (45,350 um2), 47.9% at the floorplan, 51.9% in the final database | own check and signoff goals, F12 | met |
| SLVT share of cells | at most 32% | 9.4% (6,340 of 67,481) | own check, F12 | met |
| static IR drop from the bump landings | at most 3% per rail | VDD 2.69% (16.9 mV), VSS 1.66% (10.5 mV), with the workload's activity | signoff ir, F12 | met |
| layers | M1 to M7 only | no shape above M7 and no via above V6 in the GDS | own check, F12 | met |
| routing, LVS, kit DRC | clean, no DRC class beyond a stock block's | 47 router violations (6 shorts, M2 to M5; 24 in two 6 um squares beside bank 2's pin edges, the rest in the centre strip), 5 shorts in LVS, 1 M2.S.6 corner-spacing error of the kit's deck on the windows that sign-off samples; as in F9, since no wire moved | signoff routing, lvs, drc, F12 | open, pending |
| M7 straps continue the top level's grid | published rule | 140 straps where the rule puts them, no M7 shape wider than 640 nm | own check, F12 | met |
| RTL coverage | 90% lines and branches | 100% lines, 98.2% branches | signoff coverage, F12 | met |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | signoff mutants, F12 | met |
| gate-level simulation, equivalence | pass | bench on the synthesized and final netlists; final netlist equal to the synthesized one and to the RTL | signoff gatesim, equiv, rtl, F12 | met |

The macros have only typical views, so paths through them and the IR drop are estimates.

## Sign-off

`signoff run signoff/mahseer_are.toml -j 8 --record` ran whole on F12 in 59 minutes, beside
the release run, the views and the own scripts, from a second checkout of commit 0e04f96 whose
build folder held F12's final database; its `lock` check compared the locked limits and passed.
The verdict is SIGNOFF OPEN: 25 checks pass, and routing, DRC and LVS are open, each failing item
on a row of `signoff/pending` with its figure and cause. The record of the run is
[runs/closure.rst](runs/closure.rst), its result lines are in `runs/f12_signoff.txt`, and its
main figures are in `runs/signoff.csv`. There is no `tool:` row: every miss is the design's.

`signoff run --release` ran on the same database and commit beside it, at four jobs, in 95
minutes, and ended SIGNOFF FAIL: 26 checks passed, and routing, DRC and LVS failed, since the
release bars allow nothing open.

The design is one flat level, so there is no flat timing across a hierarchy to add.

The project's own scripts (`make signoff-own`) on F12:

| script | result on F12 |
|---|---|
| SLVT share | 9.4% (6,340 of 67,481), pass |
| no shape above M7, no via above V6 | pass |
| M7 straps against the published rule, no M7 wider than 640 nm | 140 straps, 20 VDD and 15 VSS landing sites, pass |
| utilization against the outline | 47.9% at the floorplan, 51.9% placed, pass |
| clock-tree slew against the SDC's clock-path limit, each corner and mode | pass in all six runs, worst 66.4 ps at SS |
| scan shift of the final netlist, 8 chains | 9,230 bits, 0 mismatches, pass |

Each script fails on its bad input (`make signoff-own-cases`): on F12, as on F9 and F10, all
seven cases failed as they should, the clock-slew and scan-shift cases included.

The hand-off views of F12 (`make views VIEW_RUN=F12`, at commit 0e04f96) were all written and
read back, and every read-back passes; the timing models' clock-to-output agrees with the
block's own timing within 0.4 ps at every corner, and `make views-cases` saw each of its
planted faults fail ([runs/views.rst](runs/views.rst)). They are the views of release 1.1,
from a database that is not signed off.

## RTL freeze

The RTL was frozen at commit be03372. Two changes followed (plan, RTL freeze). For a reason
from F1's slack report, the accumulator registers its own one-hot bank select and forwarding
selects, one copy for each 32-bit slice. For the bench's register-port reset test (`test=reset_cfg`), which failed, the
register port's read data register has no reset, so that a register-port reset during a read
cannot clear the data that a rising `cfg_ack` carries. The outline is frozen: a die of 174.96 x 259.20 um and a core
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

Closed in F8n besides: the clock-pin slew at TT (49.4 ps against 60 ps), with the port
registers inside their window at every corner. Closed in F9: the clock-tree slew (none over
80 ps at any corner; F8n: 7 pins at SS), so sign-off's clocks check and the project's script
both pass.

Closed in F10: setup (+6.8 ps at SS) and signal slew (worst 302.5 ps), by the Vt-swap stage.
Closed in F12: hold (+6.2 ps at FF, with 6 ps kept as margin in the stage's own timing), by
the same stage taking 37 cells one Vt slower.

Open, with the next step for each:
- the layout of the present RTL (F14): setup -11.6 ps at SS and 10 pins over the slew limit
  after the ECO's full reroute and the Vt-swap stage, one clock pin at 82.0 ps at SS (own
  script), one router fault (M3 corner spacing beside bank 2's pin edge). A route fix of the
  fault's two nets with every other wire kept (probe RF1, commit 90fc748's
  `flow/route_fix.tcl` on a copy of F14's ECO route) went 30, 2, 2, 1 and 1 in its first five
  passes and was stopped after 73 minutes. The repair on the routed extraction with the
  touched nets routed among the kept wires (F15) left 170 faults in the centre strip. Next:
  room in the centre strip, from placement on.
- hold buffers: 2,435 in F14 (F12: 2,538; F4n: 1,858), above the target of about 2,000. The
  hold trim stage removed 369 ahead of the ECO's repair; the ECO's repair added 13 and the
  Vt-swap stage moved 73 gates one Vt slower instead of adding buffers.
- the ECO repair's global-route checks: FLW-0606 and FLW-0607 fail on their overflowing small
  blocks, the late stages' FLW-1024 and FLW-1003 on theirs, and the wire patch's FLW-1101 to
  FLW-1104 on theirs (`make eco-cases`, in CI); FLW-0605 (an unread marker) has no bad case, nor
  have the late stages' other errors or the wire patch's FLW-1105 (a segment that the encoder
  did not add). The hold trim's
  Tcl sessions (`flow/hold_surplus.tcl`, `flow/hold_removal.tcl`) have not been seen to fail on
  bad input.
- a clean `make signoff` from one commit. F8's routing took 3 h 26 min and F13's ECO route
  in 25 passes 3 h 50 min at twelve threads, so the whole chain takes about twelve hours, more than a working
  day; the stages are kept by content, so a run goes on from the last stage built. Its first
  part ran (R1, commit 7a566ac, empty build folder): every database up to the tree equal byte
  for byte to F12's own, and the global route equal in its log, guides and DEF. It stopped
  before detailed routing. F14 ran from an empty build folder but at several commits.

## Using it

Required tools, as installed on the build machine: `signoff` (the sign-off command, which
judges everything the project builds), OpenROAD and OpenROAD-flow-scripts, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Rumur (for the protocol models only) and the
ASAP7 kit.

| command | what it does |
|---|---|
| `.ci/run` | the test command: what CI runs (sign-off of the sources, bench, coverage and mutants, the four-state check, the flow through global placement with its checks, the bad cases of the flow's own checks, of the hold trim and of the ECO repair's, late repair's and wire patch's checks, and the early sign-off), the independent steps side by side; 1,025 s in a clean run at commit 10c5113 on the otherwise idle build machine, 1,363 s at commit 0e04f96 beside two sign-off runs, 1,347 s at commit 2356dea beside an ECO route |
| `make tech` | builds the seven-layer platform from the installed kit under build/tech |
| `make flow-place` | synthesis, floorplan, macros, pins, grid, taps, scan, placement |
| `make flow-gds views` | clock trees, routing, final database, GDS, LEF and Liberty abstracts |
| `make signoff` | everything from a clean checkout, then `signoff run` and the project's own scripts |
| `make flow-picture flow-picture-routed` | the placed and routed pictures |
| `make model` | the Murphi models and the cycle count (outside CI, about 9 minutes) |
| `make depths` | the bench's throughput at every `INGRESS_DEPTH` from 2 to 6 (6 to 10 ingress entries), with the 0.99 check at the delivered 2 and the 0.92 check at each |
| `make fourstate` | the four-state reset check in Icarus, and its bad case |

Stages run at `THREADS` threads (4 by default, as for every run). Detailed routing, the ECO's
repair and route and the route fix always run at twelve (`ROUTE_THREADS`), because the router's
result depends on its thread count. Between routing and the ECO, the hold trim
(`flow/hold_trim.sh`) lists the hold buffers that the routed timing does not need, searching in
one-thread sessions side by side (`HOLD_PARTS`, 6 for each mode), and the ECO's repair removes
them first. When the repair touches more than 1,000 nets, its route routes every signal net
again, so the repair removes every signal wire and routes the whole netlist globally for the
guides: the global router counts routed wires as blockages. The route fix runs only with `ROUTE_FIX=1`: it has not
converged on this design, so by default the ECO's route goes straight to the Vt-swap stage,
which swaps LVT gates for their SLVT twins on the last setup and slew misses, and takes gates
and registers one Vt slower (to the kit's RVT) on the shortest hold paths, and moves no wire.
With `LATE_REPAIR=1`, a late repair then buffers and sizes on the routed extraction, a late
route routes only the nets that it touched with every other wire kept, and the Vt-swap stage
runs again; on F14 that left 170 router faults (run F15), so by default the final stage takes
the first Vt swaps' database. The late repair does not route the last route's faults again.
Between the Vt swaps and the final stage, the wire patch (`flow/wire_patch.tcl`) adds the
segments that `WIRE_PATCH` lists (`flow/wire_patch.txt` by default) to mend router faults that
routing again does not clear; each patch names the shapes that it was drawn against and stops
on any other route.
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
- [doc/release.rst](doc/release.rst): release 1.1, its figures and its open items
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [doc/models.rst](doc/models.rst): the protocol models
- [runs/README.rst](runs/README.rst): the runs and their records
