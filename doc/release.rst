Mahseer-ARE release 1.1
=======================

**Release 1.1 is not signed off.** It goes out from the best routed database so far, run F12,
with every miss listed below. Timing now meets at every corner and mode; what stays open is
the router's faults in the centre strip, as routing, LVS and DRC read them. Sign-off ends
SIGNOFF OPEN on F12, with routing, LVS and DRC open, and under the release bars (``signoff run
--release``) it ends SIGNOFF FAIL.

Mahseer-ARE is the block-scaled FP8 gradient reduction engine of one scale-up port, one flat
hardened block (``mahseer_are``) on ASAP7 with seven metal layers, at 850 MHz, with 12 SRAM
macros. The integration notes describe what the chip's top level needs, and the hand-off views
are listed there.

What is released
----------------

Release 1.1 is the commit tagged ``release-1.1``. Its flow, constraints and sign-off
configuration are those of commit 0e04f96, at which run F12 was judged; the commits after it
change only documents and run records. The release's design database is F12's final database,
which the Makefile rebuilds and which is not committed.

Run F12 is run F9's database (the ECO stage's repair of F8 and its full reroute) taken through
the Vt-swap stage, whose hold step now moves the shortest paths' gates one Vt slower (to the
kit's RVT cells), then the final stage and GDS, by ``make`` at commits da5504f and 0e04f96 (the
second built the GDS again, which the first had left from the previous run). The chain of
databases behind it was built stage by stage at several commits, each stage kept by the
content of its sources (closure record, runs F8 to F12). No single ``make signoff`` from a clean
checkout has run through: it takes about eleven hours on the build machine, longer than any
run there can last. Its first part (run R1, from an empty build folder at commit 7a566ac) gave
every database up to the tree equal, byte for byte, to F12's own, and a global route equal in
its log, its guides and its DEF.

What changed since release 1.0
------------------------------

- Hold at FF: -1.4 ps at four endpoints in release 1.0 (F10), +6.2 ps now, with a
  margin of 6 ps kept for a top level's flat timing. 37 gates and registers now end on RVT
  (three of them were SLVT and went through LVT), with no wire moved; setup and slew are as
  before.
- The flow, the views, the own scripts and sign-off's LEF list load the kit's RVT cells from
  the Vt-swap stage on.
- The Makefile builds the GDS from the final stage's new DEF within the same ``make`` run; it
  used to keep the previous GDS when the final database was rebuilt in that run.

Figures
-------

All figures are from ``signoff run --record`` on F12 (``runs/f12_signoff.txt``) unless the row
names the project's own scripts.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - F12
   * - setup at SS / TT / FF, 5% OCV, 35 ps uncertainty
     - 0 ps at 850 MHz
     - +6.8 / +122.1 / +179.2 ps
   * - hold at SS / TT / FF, 8 ps uncertainty
     - 0 ps
     - +11.8 / +10.2 / +6.2 ps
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
     - 67,481 (37 of them RVT); 9.4%
   * - die
     - 45,350 um2
     - 174.96 x 259.20 um
   * - bench: updates a cycle; with drains; latency
     - 0.99; 0.92; 10 cycles
     - 0.9988; 0.9838; 7 cycles
   * - coverage; mutants caught
     - 90%; 85% and 70%
     - 100% lines, 98.2% branches; 30 of 30, 20 of 20

The sign-off verdicts on F12 at commit 0e04f96:

- ``signoff run signoff/mahseer_are.toml -j 8 --record``: SIGNOFF OPEN, 25 checks passed, open
  routing, DRC and LVS.
- ``signoff run signoff/mahseer_are.toml -j 4 --release``: SIGNOFF FAIL, 26 checks passed,
  failed routing, DRC and LVS.

Open items
----------

Each is a row of ``signoff/pending`` with its figure and cause.

- Routing: 47 router violations, 6 of them shorts, in the centre strip, 24 of them in two 6 um
  squares beside bank 2's pin edges.
- LVS: the router's shorts, 5 as LVS reads them.
- DRC: one M2.S.6 corner-spacing error of the kit's deck, at one of the router's faults.

Not done for this release:

- A whole ``make signoff`` from a clean checkout of one commit (about eleven hours). The
  stages of F12 were built at commits e78dd3c (tree, with a branch length set by hand that the
  flow sets by default since bb18176), e600599 (routing), 1b16f4b (ECO), da5504f (Vt swaps,
  final stage) and 0e04f96 (GDS, views, sign-off). A clean run from an empty build folder (R1,
  at commit 7a566ac) repeated every database up to the tree byte for byte, and the global
  route in its log, guides and DEF; it stopped before detailed routing, so the rest of the
  chain has not been shown to repeat.
- The kit's DRC ran on the 94 of 468 windows that sign-off samples.
- Hold buffers: 2,538, above the figure of about 2,000 that the closure aims at.

Found after the release
-----------------------

A register-port reset in the last two ``cfg_clk`` cycles before the acknowledge of a read can
raise ``cfg_ack`` with ``cfg_rdata`` 0, or turn ``cfg_rdata`` to 0 while ``cfg_ack`` is still
high: the ``clk`` side cleared the read data while the acknowledge was still in its
synchronizer. The bench's register-port reset test now covers it and fails on release 1.1's
RTL. The RTL since (plan, RTL freeze) has no reset on the read data register. Its last finished
layout, run F14, misses setup by 11.6 ps at SS, the slew limit at 10 pins and the clock slew
limits at one clock pin, and those misses are listed with their causes in the README. The next
release comes from F14 with the wire patch that mends its one router fault, once the database,
lost with the build machine, has been built again (run F18). Until then, a top level that
asserts ``cfg_rst_n`` alone must discard a read that meets the reset.

Views
-----

``make views VIEW_RUN=F12`` wrote the seven views of the integration notes (routed database,
GDS, netlist, SPEF at SS, TT and FF, SDC for both modes, LEF abstract, Liberty at SS, TT and
FF), each stamped ``run F12, commit release-1.0-4-g0e04f96`` (the name that ``git describe``
gave commit 0e04f96), and read each back; every read-back passed, and ``make views-cases`` saw
each of its six planted faults fail. The SRAM macros have typical views only, so every figure
through a macro is an estimate. 37 cells are the kit's RVT cells, so a top level must load the
RVT library too. The views record gives the read-back lines, and the integration notes give
what the top level must add.

Release 1.0
-----------

Release 1.0 (tag ``release-1.0``, commit 7a566ac) went out from run F10, the same routed
database with 11 Vt swaps and no hold step. Its hold missed by 1.4 ps at FF at four endpoints,
and its other figures are those above. Its release note is ``doc/release.rst`` at that tag.
