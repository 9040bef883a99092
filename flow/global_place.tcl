source flow/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# PORT BUFFERS
# Every port gets its own buffer at the edge. buffer_ports skips inputs held
# by case analysis (scan_en, test_mode), so any input left without one gets
# it by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $port in {clk cfg_clk}} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  # A bus port's brackets would go into the new names bare, and extraction
  # and power analysis then lose the net, so they become underscores.
  set stem [string map {[ _ ] {}} $port]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name input_${stem}_buffer -net_name ${stem}_buffered
}

# PLACEMENT
# Timing-driven only. Routability mode inflated the cells by 16 to 27% and
# spread the datapath, for a placed WNS of -361 ps against -169 ps; it can
# be turned back on with GPL_ROUTABILITY=1, and congestion is judged by a
# global route of the placed design instead.
set placement_options {-timing_driven -density 0.62 -pad_left 1 -pad_right 1}
if {[info exists ::env(GPL_ROUTABILITY)] && $::env(GPL_ROUTABILITY) eq "1"} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options
estimate_parasitics -placement

report_design_area
report_wns
report_tns

write_db $::env(STAGE_OUTPUT)
