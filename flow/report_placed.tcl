source flow/setup.tcl

set block [ord::get_db_block]
set reports $flow_build/reports
file mkdir $reports
estimate_parasitics -placement

# CELLS AND AREA
set counts [dict create total 0 without_buffers 0 slvt 0 flops 0 macros 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { dict incr counts macros; continue }
  if {[string match TAPCELL* $master]} continue
  dict incr counts total
  if {![regexp {^(BUF|HB|TIE)} $master]} { dict incr counts without_buffers }
  if {[string match *_SL $master]} { dict incr counts slvt }
  if {[regexp {^(SDF|DFF)} $master]} { dict incr counts flops }
}
set summary [open $reports/placed_summary.rpt w]
puts $summary [format "cells %d (without buffers and ties %d), flops %d, macros %d, SLVT %.1f%%" \
  [dict get $counts total] [dict get $counts without_buffers] [dict get $counts flops] [dict get $counts macros] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts total]}]]
close $summary
tee -append -file $reports/placed_summary.rpt report_design_area

# TIMING AT SS
set timing $reports/placed_timing.rpt
file delete $timing
foreach command {
  {report_worst_slack -max}
  {report_tns -max}
  {report_worst_slack -min}
  {report_tns -min}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end}
  {report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1}
} {
  tee -append -file $timing $command
}

# PORT BUDGETS
set ports $reports/placed_ports.rpt
file delete $ports
set rx_inputs [get_ports {rx_upd_valid rx_upd_grad[*] rx_upd_scale[*] rx_upd_line[*] rx_upd_format rx_upd_tag[*] rx_cpl_ready}]
set rx_outputs [get_ports {rx_upd_ready rx_cpl_valid rx_cpl_tag[*] rx_cpl_line[*] rx_cpl_count[*] rx_cpl_flag}]
set drain_inputs [get_ports {drn_req_valid drn_req_line[*] drn_req_clear drn_req_min_count[*] drn_req_id[*] drn_rsp_ready}]
set drain_outputs [get_ports {drn_req_ready drn_rsp_valid drn_rsp_data[*] drn_rsp_scale[*] drn_rsp_count[*] drn_rsp_id[*] drn_rsp_complete}]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
foreach {direction group} {from rx_inputs to rx_outputs from drain_inputs to drain_outputs from register_inputs to register_outputs} {
  tee -append -file $ports [list report_checks -path_delay max -$direction [set $group] -group_path_count 3 -format end]
}
foreach port {rx_cpl_ready drn_rsp_ready} {
  tee -append -file $ports [list report_checks -path_delay max -from [get_ports $port]]
}

# POWER AND STATIC DROP
# Macros draw the specification's figures (4 mW a 64x256, 1 mW a 64x28) in
# place of their views' estimate; the logic is at the default activity.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} { set_pdnsim_inst_power -inst [$inst getName] -power 0.004 }
  if {$master eq "fakeram7_64x28"} { set_pdnsim_inst_power -inst [$inst getName] -power 0.001 }
}
tee -file $reports/placed_power.rpt report_power

# The bump landings are the only feed points: one on each strap of a
# bundle at each site, the width of a strap.
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set sources [open $flow_build/reports/sources_$net.csv w]
  set landings [open $flow_build/supply_landings.txt]
  foreach line [split [string trim [read $landings]] "\n"] {
    lassign $line landing_net layer x y
    if {$landing_net eq $net} { puts $sources "$x,$y,0.544,[expr {$net eq "VDD" ? $supply : 0}]" }
  }
  close $landings
  close $sources
  tee -file $reports/placed_ir_$net.rpt [list analyze_power_grid -net $net -vsrc $reports/sources_$net.csv \
    -voltage_file $reports/placed_ir_$net.csv]
}
