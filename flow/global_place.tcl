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

# PORT BUFFERS AT THEIR PINS
# The placer pulls a port buffer toward its register. In run F2, 14 of 666
# sat over 100 um from their pins (drn_rsp_data[510] 152 um), and a timing
# model takes the wire between buffer and pin as a lumped load: its
# clock-to-output read 13.5 ps early against the block's own timing. Each
# port buffer now goes to the edge of the core beside its pin, and the
# register side of the wire is left to the electrical repair.
set core [$block getCoreArea]
set pinned 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set bx [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set by [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $bx $by
    incr pinned
  }
}
puts "port buffers placed at their pins: $pinned"
estimate_parasitics -placement

report_design_area
report_wns
report_tns

write_db $::env(STAGE_OUTPUT)
