Wire RC correlation
===================

F1, global route against extraction
-----------------------------------

In F1 the global-route estimate put setup at SS at +0.3 ps, and the flow's own extraction of
the same wires at -101.4 ps. The estimates took their wire RC from the platform's
``setRC.tcl``, a correlation made on other designs, and the tree builder took M5's values for
the clock wire. We compared those values with the extraction of F1 and derived the flow's own,
``wire_rc.tcl``. The whole comparison is one command, about 15 minutes at 3 threads::

    sh scripts/rc/run.sh build/flow <work folder>

The method:

- The routed wire of every signal and clock net of ``5_2_detail_route.odb`` is summed per
  layer from its ``dbWire``, centre line to centre line, and its vias are counted per cut layer.
- Each net's capacitance (coupling grounded), resistance and the Elmore delay from its driver
  to each load, without pin capacitance, are read from ``5_2_detail_route.spef``. The routing
  stage extracted it with the reduced rules, model 0, as the final stage does. F1 changed no
  wire after it.
- R and C per layer are fitted by least squares over the 14,320 signal nets with at least
  10 um of wire, after the vias have been taken off at the platform's values.
- The global-route estimate of ``5_1_global_route.odb`` and its placement estimate are written
  as SPEF and read back the same way, so that C, R and load delay compare net by net.
- Timing is compared at SS with the flow's corners and constraints: the routed database with
  its SPEF against the global-route database with each estimate, endpoint by endpoint.

Per-layer values
----------------

R in ohm/um, C in fF/um. "Used" is what ``wire_rc.tcl`` sets. Nets are the long signal
nets with half their wire or more on the layer, and coupling is the part of their
capacitance that couples to other signal nets.

.. list-table::
   :header-rows: 1

   * - layer
     - R platform
     - R rules
     - R fitted
     - R used
     - C platform
     - C fitted
     - coupling
     - nets
     - length (um)
   * - M1
     - 70.42
     - 31.29
     -
     - 70.42
     - 0.0000
     -
     -
     - 0
     - 0
   * - M2
     - 46.23
     - 29.71
     - 30.72
     - 46.30
     - 0.1845
     - 0.1541
     - 53%
     - 1,056
     - 76,406
   * - M3
     - 36.33
     - 31.29
     - 31.71
     - 47.79
     - 0.1540
     - 0.1823
     - 64%
     - 6,829
     - 232,721
   * - M4
     - 20.31
     - 18.04
     - 18.32
     - 27.61
     - 0.1894
     - 0.2081
     - 63%
     - 814
     - 91,251
   * - M5
     - 19.30
     - 18.99
     - 19.05
     - 28.71
     - 0.1716
     - 0.2160
     - 70%
     - 2,149
     - 148,826
   * - M6
     - 11.86
     - 11.88
     - 11.96
     - 18.03
     - 0.1761
     - 0.1707
     - 53%
     - 1,036
     - 75,408
   * - M7
     - 12.53
     - 12.51
     - 12.57
     - 18.94
     - 0.1470
     - 0.2425
     - 74%
     - 545
     - 50,859

Summed over all nets, on their routed lengths and via counts:

.. list-table::
   :header-rows: 1

   * - nets
     - C extracted (fF)
     - C platform
     - C fitted
     - R extracted (ohm)
     - R platform
     - R fitted
   * - 73,125 signal
     - 152,340
     - 132,872
     - 150,493
     - 33.14 M
     - 36.50 M
     - 33.06 M
   * - 1,071 clock
     - 6,345
     - 6,497
     - 7,121
     - 1.66 M
     - 1.86 M
     - 1.66 M

The fitted resistance is the rules' own value within 4%, so extraction takes metal
resistance from its rules and not from ``set_layer_rc``. The platform's values are 50% high
on M2, 15% on M3 and 11% on M4, and right from M5 up. Its capacitance is 13% low over the
signal nets, and the fitted values are 26% above it on M5 and 65% on M7. M1 carries no routed
wire, so it keeps the platform's values, whose capacitance is a placeholder.

Capacitance per um follows the routing density, which no single value can do. Long signal
nets centred between x = 90 and 120 um, over the centre strip, have 0.213 fF/um, 7% above the
fit, and those at the east edge 0.144 fF/um, 19% below it.

The vias keep the platform's values (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6),
because extraction takes its via resistance from ``set_layer_rc`` too. With V2 set to 30 ohm,
70,865 of the 74,196 nets extracted differently. The kit's LEF gives no via resistance, so
these values cannot be checked here.

Routing factor
--------------

With the fitted values, the global-route estimate gets the capacitance of long signal nets
right, but their extracted load delay is 43% longer than the estimate. The detailed router's
jogs, detours and via stacks put more resistance between each driver and its loads than the
global route shows. Every fitted layer's resistance is therefore scaled by 1.51, which makes
the summed load delay of the long signal nets equal. The vias do not scale, and a trial
estimate separates their part.

Ratios of extracted over estimated, summed over the nets (long nets have at least 10 um of
wire):

.. list-table::
   :header-rows: 1

   * - estimate
     - nets
     - C
     - R
     - load delay
   * - global route, platform values
     - 14,320 long signal
     - 1.132
     - 0.949
     - 1.286
   * - global route, platform values
     - 58,805 short signal
     - 0.744
     - 0.728
     - 0.987
   * - global route, fitted values
     - 14,320 long signal
     - 1.002
     - 1.083
     - 1.432
   * - global route, fitted values, R x 1.51
     - 14,320 long signal
     - 1.002
     - 0.781
     - 1.000
   * - global route, fitted values
     - 847 long clock
     - 0.845
     - 0.960
     - 0.966
   * - global route, fitted values, R x 1.51
     - 847 long clock
     - 0.845
     - 0.727
     - 0.696
   * - placement, wire values of ``wire_rc.tcl``
     - 14,989 long signal
     - 1.118
     - 0.988
     - 1.395

Short nets keep an estimate 30% to 34% above their extracted capacitance with either set of
layer values. The cause was not looked into.

Clock nets
----------

The 1,071 clock nets carry 60% of their routed wire on M2 and M3, although the flow gives
clocks M4 to M7. The global router put them there already, since two thirds of their guide
extent in ``5_1_global_route.odb`` is on M2 and M3. Only the 316 nets that the placement
estimate treats as clock, the tree above the leaves, run on M4 to M6 (97% of their wire).

Those 316 nets have 0.156 fF/um against 0.190 fF/um for the signal mix, and clock nets route as
globally planned. The load delay of the 847 long clock nets is estimated within 4% before the
routing factor and 44% too slow after it. The global-route estimate has no separate values for
clock nets, so its trees arrive late. ``set_wire_rc -clock`` does have its own value, which the
tree builder and the placement estimate use. It takes the extracted capacitance of those 316
nets (0.156 fF/um) and the fitted resistance of their layers without the factor (18.2 ohm/um).
``set_wire_rc -signal`` is the routed layer mix of the layer values (36.9 ohm/um, 0.190 fF/um,
against the platform's 32.3 and 0.173).

Timing
------

Setup and hold at SS and FF over all endpoints. The last two columns compare endpoint by
endpoint with the extraction: the mean and deviation of estimated minus extracted slack over
the endpoints where either side has less than 100 ps, and the mean and deviation of the clock
arrival at the 8,905 ``clk`` registers.

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - slack against extraction (ps)
     - clock arrival against extraction (ps)
   * - extracted, routed database
     - -101.4
     - -22,034
     - -28.6
     -
     -
   * - global route, platform values
     - +0.3
     - 0
     - +10.0
     - +34.1, 47.6
     - +37.4, 7.6
   * - global route, fitted C, rules R without the factor
     - -44.5
     - -503
     - -1.2
     -
     -
   * - global route, ``wire_rc.tcl``
     - -157.4
     - -33,761
     - -29.4
     - -32.1, 45.0
     - +99.9, 12.5
   * - global route, platform values, extracted clock nets
     - +9.6
     - 0
     - -1.0
     - +58.5, 41.1
     - 0
   * - global route, ``wire_rc.tcl``, extracted clock nets
     - -118.5
     - -21,601
     - -2.0
     - -11.6, 29.6
     - 0
   * - placement, platform values
     - +6.3
     - 0
     - +10.1
     - +67.8, 51.1
     - +5.5, 12.2
   * - placement, ``wire_rc.tcl``
     - -69.1
     - -4,225
     - +2.3
     - +18.8, 46.6
     - -9.0, 12.8

The row without the factor was a separate trial with the same check script and a written
file of those values, not an output of the generator.

With ``wire_rc.tcl`` the global-route estimate goes from 101 ps optimistic to 56 ps
pessimistic in WNS, and from no TNS to 153% of the extracted. Its data paths alone are close:
with the clock nets taken from the extraction, WNS is -118.5 ps (17 ps pessimistic) and TNS
is within 2%. What remains is the clock trees, which the estimate puts 100 ps late on
average with a 12.5 ps deviation from register to register. That deviation is skew that
extraction does not have.

The five worst extracted endpoints, slack in ps:

.. list-table::
   :header-rows: 1

   * - endpoint
     - extracted
     - global route, platform
     - global route, new values
     - new values, extracted clocks
     - placement, new values
   * - ``u_accumulate.operand3_scale[7]``
     - -101.4
     - +0.6
     - -75.5
     - -76.6
     - +2.2
   * - ``u_accumulate.write_data[184]``
     - -89.8
     - +21.3
     - -69.4
     - -43.9
     - -3.6
   * - ``u_accumulate.operand3_data[449]``
     - -87.9
     - +14.9
     - -49.1
     - -41.1
     - +30.1
   * - ``u_drain.g_response[0].entry[131]``
     - -87.6
     - +9.5
     - -56.5
     - -56.6
     - +99.7
   * - ``u_accumulate.write_data[181]``
     - -84.8
     - +27.6
     - -49.5
     - -36.5
     - -3.3

The first comes from ``u_ingress.stage2_line[0]`` through the buffer tree into the capture
mux. On it the cell delays agree, and the difference is wire delay (227 ps extracted against
158 ps estimated with the fitted capacitance and the rules' resistance). These paths are still
estimated 20 to 39 ps optimistic. The estimate's own worst endpoints are the four
``g_bank[*].u_bank.clear_pending`` registers from ``u_drain.read_line[1]``, at -157.4 ps
against -66.3 ps extracted. Their long wires route as planned, and the factor is an average
over the die.

Reduced extraction rules
------------------------

This is the first look at the reduced rules beyond loading them. Every one of their 167
sections is identical to the kit's, and each of the 201 sections that the reduction dropped
names a layer above M7. M7 keeps only its tables over lower layers, which is right for the top
layer. The fitted resistance matches the rules' resistance tables within 4% on every layer.
Capacitance rises with routing density, as the coupling column shows. M7's 0.243 fF/um is the
highest of the stack, but 74% of it couples to neighbouring signal wires, so it comes from
dense M7 routing and not from a missing layer above. We found nothing in M1 to M7 that points
to the removal of M8 and M9. With ``wire_rc.tcl`` loaded, all 74,196 nets extract as they
did in F1, within 0.1%.

Use in the flow
---------------

The generated file, ``wire_rc.tcl`` in the work folder, is not yet sourced by the flow, and run
F2 ran on the platform's values. Sourced in place of the platform's file, it would put F1's
global route at -157 ps, beyond the stage's -25 ps limit, and most of that gap is the clock
trees, whose leaf nets route on M2 and M3 although the flow asks for M4 to M7. The next step
is to get the leaf nets onto their layers, then fit again and source the file in the stage and
corner setup, where it replaces the platform's ``setRC.tcl`` and the corner setup's
``set_wire_rc -clock -layer M5``. The file sets the vias too, so extraction keeps its via
resistance.

Not checked
-----------

- The values are fitted and checked on the same run. No second run exists, and the flow has
  not been run with them, so it is not known whether repair at global route now closes the
  extracted timing. On F1's database the global-route stage would see -157 ps, beyond its
  -25 ps limit.
- The clock-tree estimate at global route stays 100 ps late, since the estimator takes one
  set of layer values for all nets.
- The endpoint deviation of 45 ps (30 ps with extracted clocks) is left. It comes from
  density across the die and from how closely each net routes as planned.
- The reduced rules have one corner, which serves SS, TT and FF. FF was looked at only
  through the hold WNS.
- Via resistance cannot be checked against this extraction, and M1 has no data.
- The rules' capacitance was not compared with the kit's full-stack rules on the same layout.
- The placement values were checked on the global-route database, not in a placement run, and
  the tree builder was not run with the new clock value.
