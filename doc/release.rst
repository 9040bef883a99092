Mahseer-ARE release 1.0
=======================

**Release 1.0 is not signed off.** It goes out from the best routed database so far, run F10,
with every miss listed below. Sign-off ends SIGNOFF OPEN on it, with hold, routing, LVS and
DRC open, and under the release bars (``signoff run --release``) it ends SIGNOFF FAIL.

Mahseer-ARE is the block-scaled FP8 gradient reduction engine of one scale-up port, one flat
hardened block (``mahseer_are``) on ASAP7 with seven metal layers, at 850 MHz, with 12 SRAM
macros. The integration notes describe what the chip's top level needs, and the hand-off views
are listed there.

What is released
----------------

Release 1.0 is the commit tagged ``release-1.0``. Its flow, constraints and sign-off configuration
are those of commit 9558f5f, at which run F10 was built and judged; the commits after it
change only documents, run records, probe scripts and the reason text of pending rows. The release's design
database is F10's final database, which the Makefile rebuilds and which is not committed.

Run F10 is run F9's database (the ECO stage's repair of F8 and its full reroute) taken through
the Vt-swap stage, the final stage and GDS by ``make`` at commit 9558f5f. The chain of
databases behind it was built stage by stage at several commits, each stage kept by the content
of its sources (closure record, runs F8, F9 and F10). No single ``make signoff`` from a clean
checkout has run through: it takes about eleven hours on the build machine, longer than any
run there can last.

Figures
-------

All figures are from ``signoff run --record`` on F10 (``runs/f10_signoff.txt``) unless the row
names the project's own scripts.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - F10
   * - setup at SS / TT / FF, 5% OCV, 35 ps uncertainty
     - 0 ps at 850 MHz
     - +6.8 / +122.1 / +179.2 ps
   * - hold at SS / TT / FF, 8 ps uncertainty
     - 0 ps
     - +7.9 / +2.9 / -1.4 ps (4 endpoints at FF)
   * - signal slew at SS, TT, FF
     - 320 ps
     - worst 302.5 ps, none over
   * - clock-pin slew at TT
     - 60 ps
     - 44.6 ps
   * - port registers against the mean arrival, SS
     - 58.8 ps
     - 48.0 ps
   * - clock-tree slew, own script
     - 80 ps
     - worst 66.4 ps
   * - static IR drop, VDD / VSS
     - 3%
     - 2.69% / 1.66%
   * - power, workload at SS
     -
     - 100.1 mW
   * - router violations / LVS shorts / kit DRC errors
     - 0 / 0 / none beyond a stock block's
     - 47 / 5 / 1 (M2.S.6)
   * - cells placed and routed; SLVT share
     - 64,000 planned (x 1.5); 32%
     - 67,481; 9.4%
   * - die
     - 45,350 um2
     - 174.96 x 259.20 um
   * - bench: updates a cycle; with drains; latency
     - 0.99; 0.92; 10 cycles
     - 0.9988; 0.9838; 7 cycles
   * - coverage; mutants caught
     - 90%; 85% and 70%
     - 100% lines, 98.2% branches; 30 of 30, 20 of 20

The sign-off verdicts on F10 at commit 9558f5f:

- ``signoff run signoff/mahseer_are.toml -j 8 --record``: SIGNOFF OPEN, 24 checks passed, open
  routing, DRC, LVS and slack.
- ``signoff run signoff/mahseer_are.toml -j 4 --release``: SIGNOFF FAIL, 25 checks passed,
  failed routing, DRC, LVS and slack.

Open items
----------

Each is a row of ``signoff/pending`` with its figure and cause.

- Hold at FF misses by 1.4 ps at four endpoints: an SRAM write-data input of bank 3 (through a
  timing view that is typical only), and registers in lane 26, the completion queue and the
  accumulator (-1.2, -0.6 and -0.2 ps).
- Routing: 47 router violations, 6 of them shorts, in the centre strip, 24 of them in two 6 um
  squares beside bank 2's pin edges.
- LVS: the router's shorts, 5 as LVS reads them.
- DRC: one M2.S.6 corner-spacing error of the kit's deck, at one of the router's faults.

Not done for this release:

- A whole ``make signoff`` from a clean checkout of one commit (about eleven hours). The
  stages of F10 were built at commits e78dd3c (tree, with a branch length set by hand that the
  flow sets by default since bb18176), e600599 (routing), 1b16f4b (ECO) and 9558f5f (Vt swaps,
  final stage, GDS, views, sign-off). A clean run of the release commit is expected to repeat
  them, since the stages run at fixed thread counts, but that has not been shown.
- The kit's DRC ran on the 94 of 468 windows that sign-off samples.
- Hold buffers: 2,538, above the figure of about 2,000 that the closure aims at.

Views
-----

``make views VIEW_RUN=F10`` wrote the seven views of the integration notes (routed database,
GDS, netlist, SPEF at SS, TT and FF, SDC for both modes, LEF abstract, Liberty at SS, TT and
FF), each stamped ``run F10, commit 9558f5f``, and read each back; every read-back passed, and
``make views-cases`` saw each of its six planted faults fail. The SRAM macros have typical views
only, so every figure through a macro is an estimate. The views record gives the read-back
lines, and the integration notes give what the top level must add.
