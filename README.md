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

**The block is not signed off.** The last finished layout of the present RTL is run F14, and
sign-off ends SIGNOFF OPEN on it. Setup at SS misses by 11.6 ps, 10 signal pins exceed the slew
limit, and one clock pin misses the clock-pin slew limit at TT and the clock-tree slew limit at
SS. Each miss stands in `signoff/pending` with its figure and cause. Setup has been missed after
three attempts (the Vt-swap stage on F14, and the late repair on the routed extraction in runs
F15 and F17), so the hand-off and the next release go on from F14 with the wire patch that mends
its one router fault (F14p).

Release 1.1 (tag `release-1.1`, [doc/release.rst](doc/release.rst)) is still the one that
integration has. It comes from run F12, the layout of the RTL before its last change, whose
register port can return a read with `cfg_rdata` 0 when a register-port reset meets it (see RTL
freeze).

F14's databases were lost when the build machine was replaced, before the whole sign-off of
F14p had finished. Run F18 builds them again with `make` from an empty build folder. The
scripts of every stage and the thread counts are those of F14 (the stages up to routing have not
changed since commit 3952f97, the ECO and Vt-swap stages since 305f9b2), so F18 is expected to
repeat F14 and take the same wire patch. Up to the hold trim it has repeated F14 figure for
figure (runs, closure record), and the ECO repair, the ECO's full reroute, the Vt swaps, the
wire patch and the final stage are still to run. No release comes from the present RTL until F18 has
done so and its sign-off, views and own scripts have run.

## Targets and results

Figures are from run F14: `make` from an empty build folder at commit 3952f97, continued stage
by stage up to commit 90fc748 with the flow's scripts as at 305f9b2, and `signoff run
signoff/mahseer_are.toml -j 8 --record` at commit 6c1b9a4 on its final database, beside the
own scripts and the views ([runs](runs/README.rst), closure record, result lines in
`runs/f14_signoff.txt`). Where the run records only a pass, the table says so. Release 1.1's
figures (run F12) are in its release notes.

| target | limit | measured on F14 | source | state |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 850 MHz (1176 ps) | -11.6 ps at SS, 11 of 20,526 endpoints, 72.6 ps in all (worst `g_lane[16].u_lane.addend[16]` into `u_accumulate.operand4_data[372]`); met at TT and FF and in shift mode | signoff slack | missed, pending |
| hold, 8 ps uncertainty | 0 ps | +4.3 ps (worst, FF), met at every corner in both modes | signoff slack | met |
| receive-layer, drain and register port budgets | 765, 530, 2500 ps | not read out on their own; the slack check's one failing item is the internal path above | signoff slack | not read out |
| port registers within 5% of the period of the mean | 58.8 ps | passed; 54.7 ps on the tree stage's estimates | signoff clocks | met |
| clock-pin slew at TT | 60 ps | 77.9 ps at `u_ingress.g_entry[1].payload[231]`, 3 of 9,099 pins over | signoff clocks | missed, pending |
| clock-tree slew, SDC limit | 80 ps at every pin of the trees | 82.0 ps at SS at the same pin, 1 of 12,316 pins over, both modes; worst 77.9 ps at TT and 76.3 ps at FF | own script | missed at SS, pending (`clock_slew`) |
| signal slew and capacitance | Liberty's limits | 10 pins over at SS (worst 356.8 ps at `_068056_/C`), 6 at TT and FF, both modes; capacitance met | signoff electrical | slew missed, pending |
| updates a cycle, random lines and lines in sequence | at least 0.99 | 0.9988 | signoff bench | met |
| updates a cycle with one drain per eight updates | at least 0.92 | 0.9838 at `INGRESS_DEPTH` 2 (six entries, the delivered buffer); 0.9838 to 0.9985 at `INGRESS_DEPTH` 2 to 6, `make depths` at commit ef209f5 | signoff bench; `make depths` | met |
| update-to-completion latency without contention | at most 10 cycles | 7 cycles | signoff bench | met |
| cells | about 48,000 in the requirements; 64,000 planned (see the plan, Size) | 62,027 synthesized, 67,856 placed and routed | signoff size, own check | met against the plan |
| outline and utilization, 3:2 | 48% at the floorplan, die at most 45,350 um2 | die 174.96 x 259.20 um (45,350 um2), 47.9% at the floorplan, 52.0% in the final database | own check, signoff goals | met |
| SLVT share of cells | at most 32% | 7.9% (5,369 of 67,856) | own check | met |
| static IR drop from the bump landings | at most 3% per rail | passed | signoff ir | met |
| layers | M1 to M7 only | no shape above M7 and no via above V6 in the GDS | own check | met |
| routing, LVS, kit DRC | clean, no DRC class beyond a stock block's | 1 router fault (M3 corner spacing beside bank 2's pin edge); LVS clean; no error of the kit's deck on the 94 of 468 windows that sign-off samples. With the wire patch (F14p) the routing check alone found 0 faults | signoff routing, lvs, drc | met on F14p's routing check; F14p's whole run did not finish |
| M7 straps continue the top level's grid | published rule | 140 straps where the rule puts them, no M7 shape wider than 640 nm | own check | met |
| RTL coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 in control | passed | signoff coverage, mutants | met |
| gate-level simulation, equivalence | pass | bench on the synthesized and final netlists; final netlist equal to the synthesized one and to the RTL | signoff gatesim, equiv, rtl | met |
| hold buffers | about 2,000 | 2,435 | `make hold-buffers` | over |

The macros have only typical views, so paths through them and the IR drop are estimates.

## Sign-off

The whole run on F14 at commit 6c1b9a4 ended **SIGNOFF OPEN**: 24 checks passed, and routing,
slack, clocks and electrical are open, each failing item on its row of `signoff/pending`. LVS
and DRC passed. The wire patch then mended the one routing item, and its row was removed. A
whole run on F14p started at commit b599e10 and was lost with the build machine; lock,
placement, size, structure, design, grid, LVS and crossings had passed. There is no `tool:` row:
every miss is the design's.

The design is one flat level, so there is no flat timing across a hierarchy to add.

The project's own scripts (`make signoff-own`) on F14:

| script | result on F14 |
|---|---|
| SLVT share | 7.9% (5,369 of 67,856), pass |
| no shape above M7, no via above V6 | pass |
| M7 straps against the published rule, no M7 wider than 640 nm | 140 straps, 20 VDD and 15 VSS landing sites, pass |
| utilization against the outline | 47.9% at the floorplan, 52.0% placed, pass |
| clock-tree slew against the SDC's clock-path limit, each corner and mode | fail at SS in both modes (82.0 ps against 80 ps), pass at TT and FF; pending as `clock_slew/func/SS` and `clock_slew/shift/SS` |
| scan shift of the final netlist, 8 chains | 9,230 bits, 0 mismatches, pass |

Each script fails on its bad input (`make signoff-own-cases`): on F14 all 14 cases failed as
they should.

The hand-off views of F14 (`make views VIEW_RUN=F14` at commit 6c1b9a4) were all written and
read back, and every read-back passed; the timing models' clock-to-output agrees with the
block's own timing within 0.4 ps at every corner, and `make views-cases` saw each of its planted
faults fail. They were not released, and they went with F14's build folder.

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

Open:
- setup, signal slew, clock-pin slew and clock-tree slew on F14, as above. All four lie on wires
  that the ECO's full reroute made longer than the global route that its repair timed. The late
  repair on the routed extraction mended them on its estimates, but the route of the nets that
  it touched, with every other wire kept, left 170 router faults with 611 nets (F15) and 46 with
  180 (F17), and setup read -18.5 and -11.8 ps after the Vt swaps. What is left to try is room in
  the centre strip (fewer sinks for each select buffer, a lower density beside the banks' pin
  edges), which needs the chain from placement to routing again.
- the release of the present RTL, from F18 once it has repeated F14 and taken the wire patch.
  The patch names the two segments that it was drawn against, so a route that differs from
  F14's stops it (FLW-1104) and needs a patch of its own.
- a whole `make signoff` from one commit. The chain takes about thirteen hours on the build
  machine, more than a working day, so it runs over several days. The stages are kept by
  content, so a run goes on from the last stage built, and F18 is the first chain built in one
  build folder with unchanged scripts.
- hold buffers: 2,435 in F14, above the target of about 2,000. The hold trim removed 369 ahead
  of the ECO's repair, the repair added 13, and the Vt-swap stage moved 73 gates one Vt slower.

The late repair (`flow/late_repair.tcl`, `flow/late_procs.tcl`, `flow/late_route.tcl`) and the
route fix (`flow/route_fix.tcl`) are not part of the build or of CI, since the layout does not
use them. They run at commit 806c7f3, with `make LATE_REPAIR=1` and `make ROUTE_FIX=1`, and
their cases (`tests/cases/eco/late.tcl`) run there in `make eco-cases`. Of their own errors,
FLW-1002, FLW-1021 to FLW-1023, FLW-1025 and FLW-1026 have no bad case.

## Using it

Required tools, as installed on the build machine: `signoff` (the sign-off command, which
judges everything the project builds), OpenROAD and OpenROAD-flow-scripts, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Rumur (for the protocol models only) and the
ASAP7 kit.

| command | what it does |
|---|---|
| `.ci/run` | the test command: what CI runs (sign-off of the sources, bench, coverage and mutants, the four-state check, the flow through global placement with its checks, the bad cases of the flow's own checks, of the hold trim's join, driver and sessions and of the ECO repair's and wire patch's checks, and the early sign-off), the independent steps side by side; 1,025 s in a clean run at commit 10c5113 on the otherwise idle build machine, 1,363 s at commit 0e04f96 beside two sign-off runs, 1,347 s at commit 2356dea beside an ECO route, about 920 s at commit d34f286 beside a global route (from the log's first and last write) |
| `make tech` | builds the seven-layer platform from the installed kit under build/tech |
| `make flow-place` | synthesis, floorplan, macros, pins, grid, taps, scan, placement |
| `make flow-gds views` | clock trees, routing, final database, GDS, LEF and Liberty abstracts |
| `make signoff` | everything from a clean checkout, then `signoff run` and the project's own scripts |
| `make flow-picture flow-picture-routed` | the placed and routed pictures |
| `make model` | the Murphi models and the cycle count (outside CI, about 9 minutes) |
| `make depths` | the bench's throughput at every `INGRESS_DEPTH` from 2 to 6 (6 to 10 ingress entries), with the 0.99 check at the delivered 2 and the 0.92 check at each |
| `make fourstate` | the four-state reset check in Icarus, and its bad case |

Stages run at `THREADS` threads (4 by default, as for every run). Detailed routing and the
ECO's repair and route always run at twelve (`ROUTE_THREADS`), because the router's result
depends on its thread count. Between routing and the ECO, the hold trim (`flow/hold_trim.sh`)
lists the hold buffers that the routed timing does not need, searching in one-thread sessions
side by side (`HOLD_PARTS`, 6 for each mode), and the ECO's repair removes them first. When the
repair touches more than 1,000 nets, its route routes every signal net again, so the repair
removes every signal wire and routes the whole netlist globally for the guides, because the
global router counts routed wires as blockages. The Vt-swap stage then swaps LVT gates for their
SLVT twins on the last setup and slew misses, takes gates and registers one Vt slower (to the
kit's RVT) on the shortest hold paths, and moves no wire. Between the Vt swaps and the final
stage, the wire patch (`flow/wire_patch.tcl`) adds the segments that `WIRE_PATCH` lists
(`flow/wire_patch.txt` by default) to mend router faults that routing again does not clear.
Each patch names the shapes that it was drawn against and stops on any other route.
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
