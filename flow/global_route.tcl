source flow/corners.tcl

# Global routing is judged by overflow, then by setup and hold on its
# parasitics; detailed routing starts only if both are nearly met.
set setup_limit -25.0
set hold_limit -5.0

# LAYERS
# Signals and clocks route on M2 to M7. The placed design overflowed
# vertically in the centre strip (then x = 99 to 129 um), where the 512-bit buses
# run north to south: about 45,000 overflow at a flat 0.25 and 6,000 with the
# vertical layers opened as below. The straps already block a third of M7
# and much of M5, which the router sees, so those two take no further cut;
# M2 keeps room for the cell pins.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.00
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.00
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# ROUTE
pin_access
set congestion $flow_build/reports/congestion.rpt
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
  write_db [file rootname $::env(STAGE_OUTPUT)]_failed.odb
  utl::error FLW 401 "Global routing left overflow ($message); see $congestion."
}

# REPAIR ON ROUTED PARASITICS
# The platform's wire values read this stage about 100 ps better than the
# extracted routing: on run F4's global-route database they gave setup
# 0.0 ps, hold +2.9 ps and no slew violation, against -102.4 ps, -39.7 ps
# and 117 slew violations after detailed routing and extraction. With the
# values fitted to extraction (flow/wire_rc.tcl) the same database read
# -79.4 ps, -25.4 ps and 136, with the total negative slack at -15.6 ns
# against -15.4 ns extracted. So the repair here works on the fitted values,
# and the detailed route starts from a netlist whose extracted timing is
# nearly met, which leaves the post-route ECO a small change.
source flow/wire_rc.tcl
estimate_parasitics -global_routing
read_constraints {estimate_parasitics -global_routing}
report_worst_slack -max
report_worst_slack -min

repair_signal_nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# ANTENNAS
# The kit's LEF has no antenna rules and no diode, so a violation here can
# only be repaired by jumpers.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only -iterations 3
  check_antennas
}
check_placement -verbose

# JUDGEMENT
estimate_parasitics -global_routing
report_design_area
report_tns
report_port_skew
report_tree_slew
report_check_types -max_slew -max_capacitance -max_fanout -violators
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup $hold]
write_guides $flow_build/route.guide
if {$setup < $setup_limit || $hold < $hold_limit} {
  write_db [file rootname $::env(STAGE_OUTPUT)]_failed.odb
  utl::error FLW 402 [format "Timing at global route is not nearly met: setup %.1f ps (limit %.1f), hold %.1f ps (limit %.1f)." \
    $setup $setup_limit $hold $hold_limit]
}

write_db $::env(STAGE_OUTPUT)
