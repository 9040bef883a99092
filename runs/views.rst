Hand-off views on F1
====================

The views were written and read back on F1, the final database of commit 73f3527's flow (R3
routed, filled and extracted, no ECO). F1 is not the final database, so these are trial views.
We ran ``make views VIEW_RUN=F1`` at 4 threads on a copy of F1's final folder and reduced
technology in a build folder of our own, so that nothing of F1 was rebuilt. The views name
``run F1, commit 2ad88b5-dirty``: the scripts were those of the working tree on 2ad88b5, whose
constraints already hold the 80 ps clock-path slew limit that F1 was not signed off with. A
clean run of the target took 11 minutes.

What F1's own views got wrong
-----------------------------

F1 wrote an abstract, three models and two SDC files. Read back against the new checks, with a
run line added to pass the first one, the abstract fails on its layers, and with the implant
layers allowed, on its extent::

    FAIL lef_readback: ... names layers outside M1 M2 M3 M4 M5 M6 M7: LVTN LVTP SLVTN SLVTP
    FAIL lef_readback: the obstructions on LVTN do not reach every edge of the outline

``write_abstract_lef -bloat_occupied_layers`` covers each used layer, implants included, with
one rectangle up to y = 257.069 um, the top of the block's shapes. That rectangle lies over
every pin on its own layer and leaves a 2.13 um strip along the north edge open on every
layer. The abstract now takes the writer's pins and supply straps and replaces its
obstructions: each of M1 to M7 is covered over the whole outline except each signal pin grown
by the layer's spacing, and each M7 bundle from die edge to die edge, which the top level's
grid continues. The LEF has 931 obstruction rectangles on M4, 243 on M5, 8 on M7 and one on
each other layer.

The F1 SDC files came from ``write_sdc``, which drops every written reason of the exceptions
and, in the model session, the driving cells. The views now carry the signed-off constraint
files of each mode with their sources inlined, and the only edit is the register that the
port delays count from, written in by name where the files call the sign-off helper.

The models
----------

``write_timing_model`` ignores ``set_timing_derate``. The TT model written with derates of
0.95 and 1.05, with none, and with 0.8 and 1.2 came out identical, and identical to F1's. The
comparison therefore holds each model against the block's own timing in the same constraints
without derates, and shows the signed-off OCV figures beside it.

The first comparison failed at TT only::

    FAIL liberty_compare TT: 1 of 1453 arcs differ from the block by more than their
    tolerance, first {scan_out[4] clk c2q_max +10.2 ps}

Every output of the TT model was about 9 ps late (median +9.1 ps), while SS and FF agreed to
0.3 ps. Only the TT session writes the constraints, and their mean-arrival helper had run
before ``write_timing_model``. With the model written first, the TT median is -0.32 ps.

The comparison, ``scripts/views/liberty_compare.tcl`` in OpenSTA, puts one instance of the
model in a wrapper, with both clocks propagated through the model's clock-tree arcs, every port
delay at 0 against one clock at a time and the SDC's 5 fF on every output. The block's side,
``scripts/views/block_timing.tcl``, reads the routed database and the same SPEF, the functional
SDC without driving cells, derates or uncertainty, with the same port delays. Setup and hold
agree to 0.001 ps at all 408 inputs that have them. Clock-to-output is 0.3 ps early at the
median and at most 7.2 ps early (``drn_rsp_data[510]`` at FF), because the model lumps the port
wire into a capacitance and loses its resistance. The path from ``cfg_rst_n`` into the clk-side
handshake reset ends at a set_max_delay and is left out.

.. list-table::
   :header-rows: 1

   * - corner
     - pin
     - figure
     - model (ps)
     - block (ps)
     - difference
     - block with OCV
     - difference
   * - SS
     - ``rx_upd_grad[0]``
     - setup / hold
     - -169.3 / 250.4
     - -169.3 / 250.4
     - 0.0 / 0.0
     - -144.4 / 274.5
     - -24.9 / -24.1
   * - SS
     - ``rx_cpl_tag[0]``
     - clock-to-output, latest / earliest
     - 470.5 / 465.7
     - 472.4 / 447.8
     - -2.0 / +17.9
     - 496.1 / 425.4
     - -25.6 / +40.3
   * - SS
     - ``drn_rsp_data[0]``
     - clock-to-output, latest / earliest
     - 478.0 / 472.3
     - 478.3 / 453.3
     - -0.3 / +19.0
     - 502.2 / 430.6
     - -24.2 / +41.7
   * - SS
     - ``cfg_wdata[0]``
     - setup / hold
     - 42.8 / -11.2
     - 42.8 / -11.2
     - 0.0 / 0.0
     - 49.6 / -4.1
     - -6.8 / -7.0
   * - TT
     - ``rx_upd_grad[0]``
     - setup / hold
     - -142.1 / 201.0
     - -142.1 / 201.0
     - 0.0 / 0.0
     - -123.5 / 219.0
     - -18.6 / -18.1
   * - TT
     - ``rx_cpl_tag[0]``
     - clock-to-output, latest / earliest
     - 352.1 / 350.7
     - 353.9 / 338.3
     - -1.8 / +12.3
     - 371.6 / 321.4
     - -19.5 / +29.2
   * - TT
     - ``drn_rsp_data[0]``
     - clock-to-output, latest / earliest
     - 356.0 / 354.9
     - 356.4 / 341.3
     - -0.3 / +13.5
     - 374.2 / 324.3
     - -18.1 / +30.6
   * - TT
     - ``cfg_wdata[0]``
     - setup / hold
     - 22.4 / -0.9
     - 22.4 / -0.9
     - 0.0 / 0.0
     - 27.3 / 4.2
     - -4.9 / -5.1
   * - FF
     - ``rx_upd_grad[0]``
     - setup / hold
     - -124.1 / 172.3
     - -124.1 / 172.3
     - 0.0 / 0.0
     - -109.0 / 186.9
     - -15.1 / -14.7
   * - FF
     - ``rx_cpl_tag[0]``
     - clock-to-output, latest / earliest
     - 284.1 / 284.1
     - 285.8 / 275.2
     - -1.7 / +8.9
     - 300.1 / 261.4
     - -16.0 / +22.7
   * - FF
     - ``drn_rsp_data[0]``
     - clock-to-output, latest / earliest
     - 286.3 / 285.5
     - 286.6 / 275.7
     - -0.3 / +9.8
     - 300.9 / 261.9
     - -14.6 / +23.5
   * - FF
     - ``cfg_wdata[0]``
     - setup / hold
     - 14.3 / 5.6
     - 14.3 / 5.6
     - 0.0 / 0.0
     - 18.1 / 9.6
     - -3.8 / -4.0

The earliest clock-to-output is not judged: over all outputs the model is 10.5 to 25.9 ps
above the block's at SS, 6.9 to 17.7 ps at TT and 3.6 to 12.7 ps at FF, before OCV. The
integration notes give the margins.

The 16 scan-in buffer nets with bracketed names have no parasitics in the database sessions
(the model sessions and the block's side alike, 54 warnings STA-1648 and STA-1650 in each). The netlist and
SPEF views annotate them, since the Verilog reader escapes the brackets.

Read-backs
----------

::

    PASS db_readback: .../mahseer_are.odb names 'run F1, commit 2ad88b5-dirty'; outline 174.960 x
      259.200 um; 1049 signal pins (west 348 on M4, east 580 on M4, south 121 on M5); VDD 80 and VSS
      60 straps on M7; 202341 instances
    PASS gds_layers: no shape on V7, M8, V8, M9, V9, Pad in .../mahseer_are.gds (layers 75, 80, 85,
      90, 95); highest metal M7
    SCAN SHIFT PASS: 9122 bits compared over 8 chains
    PASS lef_readback: .../mahseer_are.lef names 'run F1, commit 2ad88b5-dirty'; SIZE 174.960 x
      259.200; 1049 signal pins (west 348 on M4, east 580 on M4, south 121 on M5), each open from its
      edge; VDD 80 and VSS 60 straps on M7; obstructions on M1, M2, M3, M4, M5, M6, M7
    PASS spef_readback SS: every loaded net of 71881 cells has parasitics; 245 drivers without them
      drive nothing
    PASS sdc_readback func: read on the netlist with no warning, 2 clocks, every input delayed and
      every register clocked; 0 unconstrained endpoints
    PASS sdc_readback shift: read on the netlist with no warning, 2 clocks, every input delayed and
      every register clocked; 13538 unconstrained endpoints
    PASS liberty_compare SS: 1453 arcs of 1049 pins agree with the block; worst setup +0.00, hold
      +0.00 (tolerance 1 ps), clock-to-output -6.36 ps (tolerance 10 ps); 1 under set_max_delay not
      compared

TT and FF read the same, with worst clock-to-output differences of -6.92 and -7.23 ps. The 245
drivers without parasitics are the clock tree's dummy loads. The 13,538 endpoints left
unconstrained in shift mode lie behind the clock gates, whose held test enable passes no edge
in OpenSTA.

Bad views (``make views-cases``), each of which failed as it should::

    FAIL db_readback: .../final/final.odb names no run (no view_run property)
    FAIL lef_readback: 1 signal pins have an obstruction on their access, first {rx_upd_grad[0]}
    FAIL spef_readback TT: 112 warnings from read_spef .../renamed_net.spef, first: Warning 1650:
      ... net _000000__missing not found.
    FAIL sdc_readback func: read_sdc .../missing_register.sdc stopped: Error 130: missing_register.sdc
      line 60, pin  not found.
    FAIL liberty_compare SS: 1 of 1453 arcs differ from the block by more than their tolerance,
      first {rx_upd_grad[0] clk setup +30.0 ps}
    FAIL liberty_compare SS: 1 of 1453 arcs of the block are missing from the model, first
      {cfg_wdata[0] cfg_clk hold}

The GDS and netlist checks keep their bad cases among the own sign-off scripts' cases.

Not checked
-----------

- The GDS copy is compared with F1's GDS by cell and shape counts for each layer, not by XOR,
  and its library name is the only run mark it carries.
- The abstract was read by OpenROAD only, never placed or routed against at a top level. It
  carries no antenna figures, and its pin shapes were not compared with the GDS.
- The SDC files were read and checked with ``check_setup``; their slack was not compared with
  sign-off's. The register that the port delays count from is chosen at TT, where sign-off
  chooses one at each corner.
- The SPEF copies were checked for names and annotation, not against a fresh extraction.
- The models cover functional mode only, hold no power or leakage, and their OCV and earliest
  clock-to-output gaps were measured at four pins.
- The database read-back opens the file and checks its run, outline, pins and straps only.

F2
--

``make views VIEW_RUN=F2`` on F2's final database wrote all seven views, stamped ``run F2,
commit 3eb4b7f-dirty`` (the working tree held uncommitted records, no flow file differed), and
``make -k views`` with that stamp ran every read-back::

    PASS db_readback: ... outline 174.960 x 259.200 um; 1049 signal pins (west 348 on M4,
         east 580 on M4, south 121 on M5); VDD 80 and VSS 60 straps on M7
    PASS gds_layers: no shape on V7, M8, V8, M9, V9, Pad ...; highest metal M7
    SCAN SHIFT PASS: 9230 bits compared over 8 chains
    PASS lef_readback: ... SIZE 174.960 x 259.200; 1049 signal pins ..., each open from its edge
    PASS spef_readback SS (and TT, FF): every loaded net of 65636 cells has parasitics
    PASS sdc_readback func: ... 0 unconstrained endpoints
    PASS sdc_readback shift: ... 13638 unconstrained endpoints
    FAIL liberty_compare SS: 1 of 1453 arcs differ ..., first {drn_rsp_data[510] clk c2q_max -10.1 ps}
    FAIL liberty_compare TT: 2 of 1453 arcs differ ..., {drn_rsp_data[510] clk c2q_max -12.2 ps}
    FAIL liberty_compare FF: 2 of 1453 arcs differ ..., {drn_rsp_data[510] clk c2q_max -13.5 ps}

The models' clock-to-output at drn_rsp_data[510] and [509] is 10 to 14 ps
earlier than the block's own timing, against the 10 ps tolerance, so the model read-back fails
on F2 and stands in the pending list. The cause is the one seen on F1 (7.2 ps there): the model
takes the port wire as a lumped load. The tolerance is unchanged.

F4n
---

``make -k views VIEW_RUN=F4n`` on F4n's final database (run at commit fff9c43, with the final
folder of F4n in a build folder of its own) wrote all seven views, stamped ``run F4n, commit
fff9c43``, and every read-back passed::

    PASS db_readback: ... names 'run F4n, commit fff9c43'; outline 174.960 x 259.200 um; 1049
         signal pins (west 348 on M4, east 580 on M4, south 121 on M5); VDD 80 and VSS 60 straps
         on M7; 189793 instances
    PASS gds_layers: no shape on V7, M8, V8, M9, V9, Pad ...; highest metal M7
    SCAN SHIFT PASS: 9230 bits compared over 8 chains
    PASS lef_readback: ... SIZE 174.960 x 259.200; 1049 signal pins ..., each open from its edge;
         VDD 80 and VSS 60 straps on M7; obstructions on M1, M2, M3, M4, M5, M6, M7
    PASS spef_readback SS (and TT, FF): every loaded net of 66040 cells has parasitics; 242
         drivers without them drive nothing
    PASS liberty_compare SS: 1453 arcs of 1049 pins agree with the block; worst setup -0.00,
         hold -0.00 (tolerance 1 ps), clock-to-output -0.38 ps (tolerance 10 ps)
    PASS liberty_compare TT: ... clock-to-output -0.37 ps
    PASS liberty_compare FF: ... clock-to-output -0.36 ps
    PASS sdc_readback func: ... 0 unconstrained endpoints
    PASS sdc_readback shift: ... 13638 unconstrained endpoints

With every port buffer at its pin (placement P6), the models' clock-to-output agrees with the
block's own timing within 0.4 ps at every corner, where F2's missed by 10 to 14 ps at
``drn_rsp_data[510]`` and ``[509]``; the read-back's pending row is removed. These are still
trial views: F4n did not take the ECO stage and is not signed off. The margins of the models
against the block with OCV were measured on F1 only.


F9
--

``make -j 2 views VIEW_RUN=F9 THREADS=2`` on F9's final database (the ECO's repair and full
reroute of F8, filled and extracted; commit 1b16f4b, in F9's own build folder) wrote all seven
views, stamped ``run F9, commit 1b16f4b``, in 18 minutes beside the sign-off run, and every
read-back passed (the lines are in ``f9_signoff.txt``)::

    PASS db_readback: build/flow/views/mahseer_are.odb names 'run F9, commit 1b16f4b'; outline
         174.960 x 259.200 um; 1049 signal pins (west 348 on M4, east 580 on M4, south 121 on
         M5); VDD 80 and VSS 60 straps on M7; 191096 instances
    PASS gds_layers: no shape on V7, M8, V8, M9, V9, Pad ...; highest metal M7
    SCAN SHIFT PASS: 9230 bits compared over 8 chains
    PASS lef_readback: ... SIZE 174.960 x 259.200; 1049 signal pins ..., each open from its edge;
         VDD 80 and VSS 60 straps on M7; obstructions on M1, M2, M3, M4, M5, M6, M7
    PASS spef_readback SS (and TT, FF): every loaded net of 67493 cells has parasitics; 242
         drivers without them drive nothing
    PASS liberty_compare SS: 1453 arcs of 1049 pins agree with the block; worst setup -0.00,
         hold -0.00 (tolerance 1 ps), clock-to-output -0.38 ps (tolerance 10 ps)
    PASS liberty_compare TT: ... clock-to-output -0.38 ps
    PASS liberty_compare FF: ... clock-to-output -0.37 ps
    PASS sdc_readback func: ... 0 unconstrained endpoints
    PASS sdc_readback shift: ... 13638 unconstrained endpoints

These are trial views: F9 is not signed off (routing, LVS and DRC fail, and setup, hold and
slew miss by a few picoseconds; the closure record). The bad-view cases (``make views-cases``)
were not run on F9.


F10
---

``make -j 2 views VIEW_RUN=F10 THREADS=2`` on F10's final database (F9's ECO route after the
Vt-swap stage, filled and extracted; commit 9558f5f, in F9's build folder) wrote all seven
views, stamped ``run F10, commit 9558f5f``, beside the sign-off runs. Its first start raced
another ``make`` run on the final GDS (closure record, run F10), so the GDS view and its
read-back were deleted and made again once the GDS had been built a single time. Every
read-back passed (the lines are in ``f10_signoff.txt``)::

    PASS db_readback: build/flow/views/mahseer_are.odb names 'run F10, commit 9558f5f'; outline
         174.960 x 259.200 um; 1049 signal pins (west 348 on M4, east 580 on M4, south 121 on
         M5); VDD 80 and VSS 60 straps on M7
    PASS gds_layers: no shape on V7, M8, V8, M9, V9, Pad in build/flow/views/mahseer_are.gds ...;
         highest metal M7
    SCAN SHIFT PASS: 9230 bits compared over 8 chains
    PASS lef_readback: ... SIZE 174.960 x 259.200; 1049 signal pins ..., each open from its edge;
         VDD 80 and VSS 60 straps on M7; obstructions on M1, M2, M3, M4, M5, M6, M7
    PASS spef_readback SS (and TT, FF): every loaded net of 67493 cells has parasitics; 242
         drivers without them drive nothing
    PASS liberty_compare SS: 1453 arcs of 1049 pins agree with the block; worst setup -0.00,
         hold -0.00 (tolerance 1 ps), clock-to-output -0.38 ps (tolerance 10 ps)
    PASS liberty_compare TT: ... clock-to-output -0.38 ps
    PASS liberty_compare FF: ... clock-to-output -0.37 ps
    PASS sdc_readback func: ... 0 unconstrained endpoints
    PASS sdc_readback shift: ... 13638 unconstrained endpoints

``make views-cases`` on F10 planted its six faults (a database without its run stamp, a LEF pin
under an obstruction, a renamed SPEF net, an SDC naming a missing register, a Liberty arc
shifted by 30 ps and one dropped), and each read-back failed as it should.

These are the views of release 1.0. F10 is not signed off: hold misses by 1.4 ps at FF, and
routing, LVS and DRC fail on the router's faults in the centre strip (the closure record).


F12
---

``make -j 2 views VIEW_RUN=F12 THREADS=2`` on F12's final database (F9's ECO route after the
Vt-swap stage with its hold step at a 6 ps margin, filled and extracted; commit 0e04f96, in F9's
build folder) wrote all seven views, stamped ``run F12, commit release-1.0-4-g0e04f96`` (the
name that ``git describe`` gives 0e04f96), beside the sign-off runs, after the GDS had been
built again from F12's DEF (closure record, runs F11 and F12). The views and the read-backs now
load the kit's RVT cells too, since 37 of F12's cells are RVT. Every read-back passed (the lines
are in ``f12_signoff.txt``)::

    PASS db_readback: build/flow/views/mahseer_are.odb names 'run F12, commit
         release-1.0-4-g0e04f96'; outline 174.960 x 259.200 um; 1049 signal pins (west 348 on
         M4, east 580 on M4, south 121 on M5); VDD 80 and VSS 60 straps on M7
    PASS gds_layers: no shape on V7, M8, V8, M9, V9, Pad in build/flow/views/mahseer_are.gds ...;
         highest metal M7
    SCAN SHIFT PASS: 9230 bits compared over 8 chains
    PASS lef_readback: ... SIZE 174.960 x 259.200; 1049 signal pins ..., each open from its edge
    PASS spef_readback SS (and TT, FF): every loaded net of 67493 cells has parasitics; 242
         drivers without them drive nothing
    PASS liberty_compare SS: 1453 arcs of 1049 pins agree with the block; worst setup -0.00,
         hold -0.00 (tolerance 1 ps), clock-to-output -0.38 ps (tolerance 10 ps)
    PASS liberty_compare TT: ... clock-to-output -0.38 ps
    PASS liberty_compare FF: ... clock-to-output -0.37 ps
    PASS sdc_readback func: ... 0 unconstrained endpoints
    PASS sdc_readback shift: ... 13638 unconstrained endpoints

``make views-cases`` on F12 planted its six faults, and each read-back failed as it should.
The clock arrivals (``make clock-arrivals``) are those of F10 to the last digit at every corner.

These are the views of release 1.1. F12 meets timing at every corner and mode, but it is not
signed off: routing, LVS and DRC fail on the router's faults in the centre strip (the closure
record).
