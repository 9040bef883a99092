# Mahseer-ARE

Mahseer-ARE is the block-scaled FP8 gradient reduction engine of one scale-up port of a
training accelerator. It takes updates of 32 FP8 gradients (E4M3 or E5M2) with a shared E8M0
scale, aligns them to the stored block scale of their line with stochastic rounding, and adds
them into 256 lines of 32 signed 16-bit accumulators, rescaling a whole block by one bit when a
lane would overflow. A drain port returns finished lines and can empty them. The block is one
flat hardened macro, `mahseer_are`, on ASAP7 with a seven-layer stack (M1 to M7) at 850 MHz,
with 12 SRAM macros.

<img src="runs/routed.png" width="360" alt="routed layout of run F2: signal wires on M2 to M7 over the cells and macros">

The picture is the routed design of run F2 (see [runs](runs/README.rst)): the west band with the
update pins, ingress buffer and lanes, column A (mirrored), the 38 um centre strip, column B and
the east band with the drain port. M5 and M7 (pink) carry the strip's buses north to south, and
M6 (blue) crosses the macro columns.

**The block is not signed off.** The whole `signoff run` on run F2 leaves four items open, and
the project's own scripts two more, each listed in `signoff/pending` with its figure and cause:
setup at SS misses by 78.0 ps in the S4 forwarding loop, hold misses by up to 9.2 ps at a few
drain registers, 98 signal pins exceed the slew limit at SS, one register sees 74.5 ps of clock
slew at TT, the clock-slew script finds 78 tree pins over 80 ps at SS, and the timing models'
read-back finds two outputs 10 to 14 ps off. Routing, LVS, the kit's DRC, parasitics, power and
the IR drop pass.

## Targets and results

Figures are from run F2 (flow stages of commit ea9e388 up to routing, the final stage, the own
scripts and the sign-off run from the files of commit 3eb4b7f, ECO not taken) unless the row
says otherwise.

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 850 MHz (1176 ps) | setup -78.0 ps at SS, 360 of 20,527 endpoints, TNS -8.8 ns, all in the S4 loop and the drain's clear path; +104.6 ps at TT, met at FF | signoff slack, F2 | open |
| hold, 8 ps uncertainty | 0 ps | -6.6 ps (SS), -8.9 ps (TT), -9.2 ps (FF), 2 to 11 endpoints into the drain response buffer, both modes | signoff slack, F2 | open |
| receive-layer, drain and register port budgets | 765, 530, 2500 ps | port paths met at every corner (output setup +149.6 ps at SS); the setup misses are inside the block | signoff slack, F2 | met |
| port registers within 5% of the period of the mean | 58.8 ps | 42.0 ps (SS), 38.5 ps (TT) | signoff clocks, F2 | met |
| clock-pin slew at TT | 60 ps | 74.5 ps at one register (`u_ingress.g_entry[1].payload[170]`) | signoff clocks, F2 | open |
| clock-tree slew, SDC limit | 80 ps at every pin of the trees | 78 pins over at SS (141.5 ps at the root buffer's input), 26 at TT, 20 at FF | own script, F2 | open |
| signal slew and capacitance | Liberty's limits | 98 pins over 320 ps at SS (worst 452 ps), 16 at TT, 33 at FF; capacitance met | signoff electrical, F2 | open |
| updates a cycle, random lines and lines in sequence | at least 0.99 | 0.9988 | signoff bench, F2 | met |
| updates a cycle with one drain per eight updates | at least 0.92 at depths 2 to 6 | 0.9838 (depth 2); 0.9838 to 0.9985 at depths 2 to 6 on commit be03372 | signoff bench, F2; `make depths` | met |
| update-to-completion latency without contention | at most 10 cycles | 7 cycles | signoff bench, F2 | met |
| cells | about 48,000 in the requirements; 64,000 planned (see the plan, Size) | 61,868 synthesized, 65,624 placed and routed | signoff size, F2 | met against the plan |
| outline and utilization, 3:2 | 48% at the floorplan, die at most 45,350 um2 | die 174.96 x 259.20 um (45,350 um2), 47.9% at the floorplan, 51.3% in the final database | own check and signoff goals, F2 | met |
| SLVT share of cells | at most 32% | 9.4% (6,163 of 65,624) | own check, F2 | met |
| static IR drop from the bump landings | at most 3% per rail | VDD 2.68% (16.9 mV), VSS 2.66% (16.8 mV), with the workload's activity | signoff ir, F2 | met |
| layers | M1 to M7 only | no shape above M7 and no via above V6 in the GDS | own check, F2 | met |
| routing, LVS, kit DRC | clean, no DRC class beyond a stock block's | 0 router violations, LVS clean, no M7 error (deck on the windows that sign-off samples) | signoff routing, lvs, drc, F2 | met |
| M7 straps continue the top level's grid | published rule | 140 straps where the rule puts them, no M7 shape wider than 640 nm | own check, F2 | met |
| RTL coverage | 90% lines and branches | 100% lines, 98.2% branches | signoff coverage, F2 | met |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | signoff mutants, F2 | met |
| gate-level simulation, equivalence | pass | bench on the synthesized and final netlists; final netlist equal to the synthesized one and to the RTL | signoff gatesim, equiv, rtl, F2 | met |

The macros have only typical views, so paths through them and the IR drop are estimates.

## Sign-off

`signoff run signoff/mahseer_are.toml -j 6 --record` ran whole on F2 in 29 minutes. With the
pending rows of F1 that no longer apply removed and the obsolete shift-mode crossing entry taken
out (crossings then passes alone on F2), the checks that fail are slack, clocks and electrical,
all listed in `signoff/pending`. The record of the run is [runs/closure.rst](runs/closure.rst),
and its main figures are in `runs/signoff.csv`. There is no `tool:` row: every miss is the
design's.

The design is one flat level, so there is no flat timing across a hierarchy to add.

The project's own scripts (`make signoff-own`) on F2:

| script | result on F2 |
|---|---|
| SLVT share | 9.4%, pass |
| no shape above M7, no via above V6 | pass |
| M7 straps against the published rule, no M7 wider than 640 nm | 140 straps, 20 VDD and 15 VSS landing sites, pass |
| utilization against the outline | 47.9% at the floorplan, pass |
| clock-tree slew against the SDC's clock-path limit, each corner and mode | fail, 78 pins over at SS |
| scan shift of the final netlist, 8 chains | 9,230 bits, 0 mismatches, pass |

Each script fails on its bad input (`make signoff-own-cases`), and on F2 every case failed as
it should, the clock-slew and scan-shift cases included.

The hand-off views of F2 (`make views VIEW_RUN=F2`) were all written and read back. Every
read-back passes except the timing models': at `drn_rsp_data[510]` and `[509]` their
clock-to-output is 10.1 to 13.5 ps earlier than the block's own timing, over the 10 ps
tolerance, so that read-back fails and stands in `signoff/pending` ([runs/views.rst](runs/views.rst)).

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
IR, the 28 routing faults and the LVS shorts, and the IR drop on the layout.

Open, with the next step for each:
- setup in the S4 loop (-78.0 ps): the ECO stage repairs it on its estimates (+0.1 ps), but its
  full reroute made F2 worse (-273.9 ps extracted) and was not taken. The reroute has to keep
  the untouched wires, or the cause of its detours has to be found.
- the wire RC of the flow: the correlation with F1's extraction is done
  ([runs/wire_rc.rst](runs/wire_rc.rst)), but the fitted values are not yet sourced, because the
  clock trees' leaf nets route on M2 and M3 and make the estimate 56 ps pessimistic.
- clock-tree slew: the tree stage now gives the clock ports and far-driving gates a buffer of
  their own (probe C5), not yet through a routed run; the lanes' stage4 gates are not yet
  caught.
- signal slew and the few hold misses: the ECO's repair, with a reroute that holds.
- a clean `make signoff` from one commit: F2's stages up to routing are those of commit
  ea9e388.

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

Stages run at `THREADS` threads (4 by default, as for F1 and F2). Detailed routing and the ECO
always run at six, because the router's result depends on its thread count. F2 did not take
the ECO stage: its final database is the routed one, filled and extracted, so a clean
`make signoff` runs one stage more than F2 did. `make views VIEW_RUN=name` writes the hand-off
views with the run's name and the commit in each, and reads each back; `make views-cases`
plants a fault in each kind of view.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, scheduler, size, floorplan, budgets and power grid
- [doc/interface.rst](doc/interface.rst): what the ports and registers do
- [doc/integration.rst](doc/integration.rst): what the chip's top level needs
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [doc/models.rst](doc/models.rst): the protocol models
- [runs/README.rst](runs/README.rst): the runs and their records
