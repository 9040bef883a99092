# Mahseer-ARE

Mahseer-ARE is the block-scaled FP8 gradient reduction engine of one scale-up port of a
training accelerator. It takes updates of 32 FP8 gradients (E4M3 or E5M2) with a shared E8M0
scale, aligns them to the stored block scale of their line with stochastic rounding, and adds
them into 256 lines of 32 signed 16-bit accumulators, rescaling a whole block by one bit when a
lane would overflow. A drain port returns finished lines and can empty them. The block is one
flat hardened macro, `mahseer_are`, on ASAP7 with a seven-layer stack (M1 to M7) at 850 MHz,
with 12 SRAM macros.

<img src="runs/routed.png" width="360" alt="routed layout of run F8n: signal wires on M2 to M7 over the cells and macros">

The picture is the routed design of run F8n (see [runs](runs/README.rst)): the west band with
the update pins, ingress buffer and lanes, column A (mirrored), the 38 um centre strip, column B
and the east band with the drain port. M5 and M7 (pink) carry the strip's buses north to south,
and M6 (blue) crosses the macro columns.

**The block is not signed off, and release 1.0 has not been cut.** The latest whole
`signoff run` is on run F8n, the routed database of tree C12 (run F8) taken through the final
stage without the ECO stage or the route fix, and it ends SIGNOFF FAIL: routing, LVS and DRC
fail (77 router violations, 7 shorts in LVS and two M2 corner-spacing errors of the kit's
deck, all in the centre strip between x = 94 and 122 um), and slack and electrical are open.
Setup at SS misses by 45.4 ps at 141 endpoints (F4n: 102.4 ps at 475), hold by 6.0 ps at FF
at seven SRAM write-data inputs and by 0.1 ps at TT at one ingress input, and 54 signal pins
exceed the slew limit at SS (F4n: 117). The clocks check itself passes now: the worst clock
pin reads 49.4 ps at TT (limit 60; F4n: 75.3 ps) and the port registers lie within 49.5 ps of
the mean (window 58.8 ps); it failed only on its stale pending row, which is now removed.
The clock-slew script finds 7 tree pins over 80 ps at SS on F8's extraction (F4n: 65), all on
one net that the ECO's leaf cut now halves. Parasitics, power, the IR drop, equivalence, the
bench, coverage and mutants pass.

F8 is the first whole run to take the global-route repair on wire values fitted to extraction,
the halved branches of tree C12 and the trunk rule of twice the spacing at the drawn width (the
kit does not allow twice the width). The ECO stage's repair of F8 (run F8e) reads +0.3 ps of
setup, +7.6 ps of hold at SS and +5.0 ps at FF and no slew violation on its estimates, but its
change touches 1,532 nets, so its route is the full reroute, which at F8's pace takes about
three and a half hours and has not yet run to the end. The route-fix stage, tried on F8's 77
faults as run F8f, went from 1,315 violations after its first pass to 100 after its seventh and
was stopped. See [runs/closure.rst](runs/closure.rst).

## Targets and results

Figures are from run F8n unless the row says otherwise: tree C12 (the tree stage of commit
e78dd3c with the branch length that the flow sets by default since bb18176) and its global
route, routed by `make signoff` at commit e600599 (run F8), then the final stage, GDS, the
sign-off run and the own scripts at commit e600599. F8n did not take the ECO stage or the
route fix, and its views have not been written.

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 850 MHz (1176 ps) | setup -45.4 ps at SS, 141 of 20,527 endpoints, TNS -1.7 ns, worst from the lanes into the accumulator's S4 registers; +120.9 ps at TT, +177.9 ps at FF | signoff slack, F8n | open |
| hold, 8 ps uncertainty | 0 ps | +0.7 ps (SS), -0.1 ps (TT, 1 endpoint, `rx_upd_grad[198]` into ingress entry 4), -6.0 ps (FF, 7 endpoints, worst into the SRAM write data `g_bank[3].u_bank.u_data_low` `wd_in[197]`), both modes | signoff slack, F8n | open |
| receive-layer, drain and register port budgets | 765, 530, 2500 ps | outputs met at every corner (output setup +158.1 ps at SS, output hold +35.2 ps at FF); the worst setup paths are inside the block; the input paths were not read out on their own | signoff slack, F8n | outputs met |
| port registers within 5% of the period of the mean | 58.8 ps | 49.5 ps (SS), 40.9 ps (TT), 36.1 ps (FF) | signoff clocks, F8n | met |
| clock-pin slew at TT | 60 ps | 49.4 ps (worst, `u_ingress.g_entry[1].payload[170]`) | signoff clocks, F8n | met |
| clock-tree slew, SDC limit | 80 ps at every pin of the trees | 7 pins over at SS (worst 88.6 ps, all on `clknet_branch_129`), 2 at TT, 1 at FF, both modes | own script, F8n | open |
| signal slew and capacitance | Liberty's limits | 54 pins over 320 ps at SS (worst 352.3 ps), 18 at TT, 25 at FF; capacitance met | signoff electrical, F8n | open |
| updates a cycle, random lines and lines in sequence | at least 0.99 | 0.9988 | signoff bench, F8n | met |
| updates a cycle with one drain per eight updates | at least 0.92 at depths 2 to 6 | 0.9838 (depth 2); 0.9838 to 0.9985 at depths 2 to 6 on commit be03372 | signoff bench, F8n; `make depths` | met |
| update-to-completion latency without contention | at most 10 cycles | 7 cycles | signoff bench, F8n | met |
| cells | about 48,000 in the requirements; 64,000 planned (see the plan, Size) | 61,868 synthesized; 67,300 placed and routed, 56,873 of them without buffers and ties (the size check's count) | signoff size, own check, F8n | met against the plan |
| outline and utilization, 3:2 | 48% at the floorplan, die at most 45,350 um2 | die 174.96 x 259.20 um (45,350 um2), 47.9% at the floorplan, 51.9% in the final database | own check and signoff goals, F8n | met |
| SLVT share of cells | at most 32% | 9.4% (6,320 of 67,300) | own check, F8n | met |
| static IR drop from the bump landings | at most 3% per rail | VDD 2.69% (16.9 mV), VSS 1.66% (10.5 mV), with the workload's activity | signoff ir, F8n | met |
| layers | M1 to M7 only | no shape above M7 and no via above V6 in the GDS | own check, F8n | met |
| routing, LVS, kit DRC | clean, no DRC class beyond a stock block's | 77 router violations (17 shorts, M2 to M4, in the centre strip between x = 94 and 122 um), 7 shorts in LVS, 2 M2.S.6 corner-spacing errors of the kit's deck on the windows that sign-off samples | signoff routing, lvs, drc, F8n | open |
| M7 straps continue the top level's grid | published rule | 140 straps where the rule puts them, no M7 shape wider than 640 nm | own check, F8n | met |
| RTL coverage | 90% lines and branches | 100% lines, 98.2% branches | signoff coverage, F8n | met |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | signoff mutants, F8n | met |
| gate-level simulation, equivalence | pass | bench on the synthesized and final netlists; final netlist equal to the synthesized one and to the RTL | signoff gatesim, equiv, rtl, F8n | met |

The macros have only typical views, so paths through them and the IR drop are estimates.

## Sign-off

`signoff run signoff/mahseer_are.toml -j 6 --record` ran whole on F8n in 56 minutes, beside
the route-fix probe F8f at twelve threads, from a second checkout of commit e600599 whose build
folder held F8n's final database; its `lock` check compared the locked limits and passed. The
verdict is SIGNOFF FAIL: routing, lvs and drc fail, and slack and electrical are open, each
open item listed in `signoff/pending` with its figure and cause. Clocks failed only on its
pending row for the clock-pin slew at TT, which nothing failed under any more (49.4 ps
against 60 ps); the row is removed. Routing, LVS and DRC have no pending row: their faults are
for the route-fix stage, which F8n did not take. The record of the run is
[runs/closure.rst](runs/closure.rst), and its main figures are in `runs/signoff.csv`. There is
no `tool:` row: every miss is the design's.

`signoff run --release` has not been run: it needs a whole run of the release commit, and no
commit's `make signoff` has yet finished.

The design is one flat level, so there is no flat timing across a hierarchy to add.

The project's own scripts (`make signoff-own`) on F8n:

| script | result on F8n |
|---|---|
| SLVT share | 9.4%, pass |
| no shape above M7, no via above V6 | pass |
| M7 straps against the published rule, no M7 wider than 640 nm | 140 straps, 20 VDD and 15 VSS landing sites, pass |
| utilization against the outline | 47.9% at the floorplan, 51.9% placed, pass |
| clock-tree slew against the SDC's clock-path limit, each corner and mode | fail in all six runs, 7 pins over at SS, 2 at TT, 1 at FF in each mode |
| scan shift of the final netlist, 8 chains | 9,230 bits, 0 mismatches, pass |

Each script fails on its bad input (`make signoff-own-cases`); on F4n all seven cases failed as
they should, the clock-slew and scan-shift cases included. The cases were not run on F8n.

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

Closed in F8n besides: the clock-pin slew at TT (49.4 ps against 60 ps), with the port
registers inside their window at every corner.

Open, with the next step for each:
- setup (-45.4 ps at SS), hold (-6.0 ps at FF) and signal slew (54 pins) in F8n: the ECO
  stage's repair of F8 (F8e) closes all three on its estimates, and so does F9e, the repair
  again with the leaf cut of commit c06a353. Next: route F9e's change (the full reroute, about
  three and a half hours at twelve threads) and extract it; on F2 such a reroute made timing
  worse (E1).
- clock-tree slew: 7 pins over 80 ps at SS on F8's extraction (F4n: 65), all on
  `clknet_branch_129`, which the tree stage's gate balance widened after the branch halving;
  the ECO's leaf cut halves it since commit c06a353, not yet through a route.
- routing faults, LVS shorts and two M2.S.6 errors (77, 7 and 2 in F8n), in the centre strip:
  the route-fix stage reroutes the nets that the last report names with the other wires kept.
  On F8 (run F8f) it reached 100 violations after seven passes, more than the 77 it started
  from, and was stopped; the stage keeps the ECO's database when the fix leaves more.
- hold buffers: 2,511 in F8n (F4n: 1,858), above the target of about 2,000.
- a clean `make signoff` from one commit, then release 1.0 with `signoff run --release`. F8's
  routing took 3 h 26 min at twelve threads, so the routing, the ECO's reroute, the route fix
  and sign-off together take more than a working day; the stages are kept by content, so a run
  goes on from the last stage built.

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
count. F8n did not take the ECO or the route-fix stage: its final database is the routed one,
filled and extracted, so a clean `make signoff` runs three stages more than F8n did.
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
