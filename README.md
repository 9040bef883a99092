# Mahseer-ARE

Mahseer-ARE is the block-scaled FP8 gradient reduction engine of one scale-up port of a
training accelerator. It takes updates of 32 FP8 gradients (E4M3 or E5M2) with a shared E8M0
scale, aligns them to the stored block scale of their line with stochastic rounding, and adds
them into 256 lines of 32 signed 16-bit accumulators, rescaling a whole block by one bit when a
lane would overflow. A drain port returns finished lines and can empty them. The block is one
flat hardened macro, `mahseer_are`, on ASAP7 with a seven-layer stack (M1 to M7) at 850 MHz,
with 12 SRAM macros.

<img src="runs/placed.png" width="240" alt="placed layout: west band, two macro columns, centre strip, east band">

The picture is the placed design at `INGRESS_DEPTH` 2 (run P4 in [runs](runs/README.rst)): the
west band with the update pins, ingress buffer and lanes, column A (mirrored), the centre strip,
column B and the east band with the drain port.

**The block is not signed off.** The design has been placed at full size and meets setup at SS
with ideal clocks, and its clock trees have been built. No finished routed database, GDS or
whole sign-off run exists yet (see Status).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | 850 MHz | placed, ideal clocks: worst slack +8.6 ps, TNS 0 | P4, this commit |
| hold, 8 ps uncertainty | 0 ps | placed, ideal clocks: +2.9 ps; after the tree, at FF: +10.7 ps | P4, C1 |
| receive-layer input and output delay | 765 ps | met after placement (+75 ps inputs, +136 ps outputs at depth 4) | P3 |
| drain port delay | 530 ps | met after placement (+48.5 ps) | P3 |
| register port delay | 2.5 ns | met after placement (over 1.9 ns of slack) | P3 |
| updates a cycle, random lines and lines in sequence | at least 0.99 | 0.9988 | bench `test=workload`, be03372 |
| updates a cycle with one drain per eight updates | at least 0.92 at depths 2 to 6 | 0.9838 (depth 2) to 0.9985 (depth 6) | bench, `make depths`, be03372 |
| update-to-completion latency without contention | at most 10 cycles | 7 cycles | bench `test=latency`, be03372 |
| cells | about 48,000 | 63,956 at depth 2 (33% over, see the plan's Size section) | S3 |
| utilization at the floorplan, 2:3 outline | 48% | 48.2%, core 170.64 x 254.88 um | P4 |
| SLVT share of cells | at most 32% | 8.9% placed | P4 |
| static IR drop from the bump pads | at most 3% per rail | estimate at placement: VDD 2.45% (15.4 mV), VSS 1.69% (10.7 mV) | P4 |
| layers | M1 to M7 only | routing limited to M2 to M7; no GDS yet | open |
| M7 straps continue the top level's grid | published rule | rule published in the integration notes, not frozen | open |
| RTL coverage | 90% lines and branches | 100% lines, 98.2% branches | signoff coverage, be03372 |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants, be03372 |

Figures marked as placed are estimates in the usual sense: placement parasitics, ideal clocks
and, for the drop, the default activity of the placer's power report. The macros have only
typical views.

## Status

Closed:
- specification, plan with derived sizes and margins, review table and protocol models;
- the whole RTL at full size and a self-checking bench of twelve runs that pass on it, with
  coverage and mutants;
- constraints by mode, the reduced seven-layer technology, synthesis, floorplan, macro and pin
  placement, the bump-fed power grid, scan swap and stitching, and placement, meeting setup.

Open:
- routing, GDS, the hand-off views and a whole `signoff run`. The scripts exist. The clock
  trees of the depth-2 placement meet setup and hold (run C1) but need 6,869 hold buffers and
  leave one port register 62.7 ps from the mean against a 58.8 ps window. Routing was taken
  only on the earlier depth-4 placement: global route without overflow, and detailed routing
  down to 2,889 violations after eight rounds when this state was recorded (run R1);
- RTL freeze, the frozen outline and the published M7 pitch and offset;
- the cell count, 33% above the planned 48,000.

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
| `make model` | the Murphi models and the cycle count (outside CI, about 9 minutes) |
| `make depths` | the bench's throughput at every `INGRESS_DEPTH` from 2 to 6 |
| `make fourstate` | the four-state reset check in Icarus, and its bad case |

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, scheduler, size, floorplan, budgets and power grid
- [doc/interface.rst](doc/interface.rst): what the ports and registers do
- [doc/integration.rst](doc/integration.rst): what the chip's top level needs
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers them
- [doc/models.rst](doc/models.rst): the protocol models
- [runs/README.rst](runs/README.rst): the runs and their records
