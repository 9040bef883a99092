# Mahseer-ARE

Mahseer-ARE is the block-scaled FP8 gradient reduction engine of one scale-up port of a
training accelerator. It takes updates of 32 FP8 gradients (E4M3 or E5M2) with a shared E8M0
scale, aligns them to the stored block scale of their line with stochastic rounding, and adds
them into 256 lines of 32 signed 16-bit accumulators, rescaling a whole block by one bit when a
lane would overflow. A drain port returns finished lines and can empty them. The block is one
flat hardened macro, `mahseer_are`, on ASAP7 with a seven-layer stack (M1 to M7) at 850 MHz,
with 12 SRAM macros.

<img src="runs/routed.png" width="300" alt="routed layout: signal wires on M2 to M7 over the cells"> <img src="runs/placed.png" width="300" alt="placed layout: west band, two macro columns, centre strip, east band">

The pictures are the routed and the placed design of run F1 (see [runs](runs/README.rst)): the
west band with the update pins, ingress buffer and lanes, column A (mirrored), the 38 um centre
strip, column B and the east band with the drain port. In the routed picture M5 and M7 (pink)
carry the strip's buses north to south and M6 (blue) crosses the macro columns.

**The block is not signed off.** A routed GDS of the full design exists, and `signoff run` has
run whole on it in both modes (run F1, `SIGNOFF FAIL`, every miss listed in
`signoff/pending` with its cause). The misses are in layout and timing: the M7 bump pads break
the kit's M7 rules, 28 routing faults remain, and the routed database misses setup by 101 ps.

## Targets and results

Sign-off figures are from the whole run F1 on commit 1cccae5 (flow to GDS from that commit's
stages, ECO not applied); bench figures are from the same run.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 850 MHz (1176 ps) | setup -101.4 ps at SS, 894 of 20,326 endpoints miss (fanout tree of the line index into the accumulator's scale select); +107.6 ps at TT, +153.9 ps at FF | signoff slack, F1 | open |
| hold, 8 ps uncertainty | 0 ps | -20 to -26 ps at one to five scan inputs, in both modes; the shift-mode reset path of F1 (-204 ps) is gone with both resets held high in shift mode (partial re-run on F1) | signoff slack, F1 | open |
| receive-layer, drain and register port budgets | 765, 530, 2500 ps | met at placement; the routed misses above are inside the block | P3, F1 | open with setup |
| port registers within 5% of the period of the mean | 58.8 ps | 53.8 ps (SS), 46.6 ps (TT), 41.9 ps (FF), at `u_ingress.random_pending` | signoff clocks, F1 | met |
| clock-pin slew at TT | 60 ps | 143.7 ps at ten drain registers behind a long wire buffer | F1 | open |
| updates a cycle, random lines and lines in sequence | at least 0.99 | 0.9988 | signoff bench, F1 | met |
| updates a cycle with one drain per eight updates | at least 0.92 at depths 2 to 6 | 0.9838 (depth 2) to 0.9985 (depth 6) | signoff bench, F1; `make depths`, be03372 | met |
| update-to-completion latency without contention | at most 10 cycles | 7 cycles | signoff bench, F1 | met |
| cells | about 48,000 | 63,944 synthesized, 71,869 placed and routed (hold and repair buffers) | F1 | open |
| utilization at the floorplan, 2:3 outline | 48% | 48.0%, core 170.64 x 254.88 um; 52.0% in the final database | own check, F1 | met |
| SLVT share of cells | at most 32% | 8.3% (5,987 of 71,869) | own check, F1 | met |
| static IR drop from the bump pads | at most 3% per rail | not measured on the layout: the power check stopped on the scan buffers' bracket names; 2.51% / 1.31% estimated at placement | F1, P4 | open |
| layers | M1 to M7 only | no shape above M7 and no via above V6 in the GDS | own check, F1 | met |
| kit DRC | clean | 563 M7 bends and 24 M7 over 640 nm wide (the 16 um bump pads), one M2 corner spacing | F1 | open |
| M7 straps continue the top level's grid | published rule | 140 straps and 35 pads where the rule puts them; rule frozen with the RTL | own check, F1 | met, but the pads break DRC |
| RTL coverage | 90% lines and branches | 100% lines, 98.2% branches | signoff coverage, F1 | met |
| mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | signoff mutants, F1 | met |
| gate-level simulation, equivalence | pass | bench on the synthesized and final netlists from three random starts and all ones; final netlist equal to the synthesized one | signoff gatesim, equiv, rtl, F1 | met |

The macros have only typical views, and paths through them are estimates at SS and FF.

## Sign-off

`signoff run signoff/mahseer_are.toml` ran whole on F1: 19 checks passed (lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
corners, sdc, constrained, exceptions, goals), five were not applicable (frozen, antenna, which
the kit has no rules for, rebuilt, levels, faults), and nine failed: routing, drc, lvs,
parasitics, slack, clocks, electrical, power and ir. Each has a row in `signoff/pending`.
There is no `tool:` row: every miss is the design's.

The design is one flat level, so there is no flat timing across a hierarchy to add to the
block's own.

The project's own scripts measure what the command does not (`make signoff-own`), and each is
seen to fail on its bad input (`make signoff-own-cases`). On F1:

| script | result on F1 |
|---|---|
| SLVT share | 8.3%, pass |
| no shape above M7, no via above V6 | pass |
| M7 strap pitch and offset against the published rule | 140 straps, 35 pads, pass |
| utilization against the outline | 48.0% at the floorplan, pass |
| clock-path slew | the SDC sets no clock-path slew limit, so nothing is measured |
| scan shift of the final netlist, 8 chains | 9,122 bits, 0 mismatches, pass |

The clock-slew script's bad case could not be judged on F1: the script stopped on the same
bracket names as the parasitics check before reaching its limit.

## RTL freeze

The RTL is frozen at commit be03372. The outline that 48% utilization gives at that RTL is a
die of 174.96 x 259.20 um and a core of 170.64 x 254.88 um (2.16 um margin). The M7 rule that
the top level continues: tracks at x = 0.016 + 0.064n um; a VDD bundle centred on the track
nearest x = 12.5 + 50k um and a VSS bundle on the track nearest x = 37.5 + 50k um; twenty
0.544 um straps at 0.64 um in each bundle. The plan's RTL freeze section and the integration
notes hold the same values. The bump pads are not yet DRC clean and will change shape, but not
place.

## Status

Closed:
- specification, plan with derived sizes and margins, review table and protocol models;
- the whole RTL at full size and a self-checking bench of twelve runs that pass on it, with
  coverage and mutants in CI, and gate-level simulation and equivalence on the final netlist;
- constraints by mode, the reduced seven-layer technology, synthesis, floorplan, scan
  stitching, clock trees with balanced gate branches, routing, fill, GDS and hand-off views
  (GDS, netlist, SPEF, SDC by mode, LEF and Liberty at SS, TT and FF, one session a corner,
  without the driving cell);
- RTL freeze with the outline and the M7 rule.

Open, with the plan for each:
- setup at SS (-101.4 ps) and the slew of about 160 pins: the ECO stage repairs both on the
  extracted wires (setup reached +0.5 ps in its repair), but it has not finished a run. The
  first stopped in the router on DRT-1231, and the stage clears the neighbours of changed cells
  since. The second spent over 35 minutes in hold repair, on wire-load estimates for its new
  nets, without writing to its log, and was stopped;
- hold at one to five scan inputs in both modes (the ECO's hold repair);
- 28 routing faults at the pin edge of column A, and the shorts among them that fail lvs;
- the M7 bump pads: the kit allows no M7 shape wider than 640 nm and no bend, so the pads must
  give way to the bundles themselves as the landing points;
- clock-pin slew at ten drain registers fed through a long wire buffer on their clock;
- power and IR drop on the layout, blocked by the bracket names that the final stage now
  renames;
- the cell count, 33% above the planned 48,000 at synthesis.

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

Stages run at `THREADS` threads (4 by default, as for F1). Detailed routing and the ECO always
run at six, because the router's result depends on its thread count. F1 did not pass through
the ECO stage: its database is the routed one, filled and extracted, so a clean `make signoff`
runs one stage more than F1 did.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, scheduler, size, floorplan, budgets and power grid
- [doc/interface.rst](doc/interface.rst): what the ports and registers do
- [doc/integration.rst](doc/integration.rst): what the chip's top level needs
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [doc/models.rst](doc/models.rst): the protocol models
- [runs/README.rst](runs/README.rst): the runs and their records
