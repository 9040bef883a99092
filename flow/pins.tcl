source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# Pins go on the tracks of their layer (M4 rows from y = 0.012, M5 columns
# from x = 0.012, both at 0.048), spread evenly from the first to the last.
set track_offset 0.012
set track_pitch 0.048
set pin_length 0.24
set pin_width 0.024

proc spread {names layer edge from to} {
  global track_offset track_pitch pin_length pin_width die_width die_height
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set used {}
  foreach name $names {
    set along [expr {$track_offset + round(($from - $track_offset) / $track_pitch) * $track_pitch}]
    while {$along in $used} { set along [expr {$along + $track_pitch}] }
    lappend used $along
    switch $edge {
      west  { set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $pin_width] }
      east  { set location [list [expr {$die_width - $pin_length / 2}] $along]; set size [list $pin_length $pin_width] }
      south { set location [list $along [expr {$pin_length / 2}]]; set size [list $pin_width $pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set from [expr {$from + $step}]
  }
}

# WEST EDGE, NORTH TO SOUTH
# Update header, then the 32 gradient lanes in lane order, then completions.
set west [list rx_upd_valid rx_upd_ready rx_upd_format {*}[bits rx_upd_scale 0 7] {*}[bits rx_upd_line 0 7] \
  {*}[bits rx_upd_tag 0 22]]
for {set lane 0} {$lane < 32} {incr lane} {
  lappend west {*}[bits rx_upd_grad [expr {8 * $lane}] [expr {8 * $lane + 7}]]
}
lappend west rx_cpl_valid rx_cpl_ready {*}[bits rx_cpl_tag 0 22] {*}[bits rx_cpl_line 0 7] \
  {*}[bits rx_cpl_count 0 15] rx_cpl_flag
spread $west $pin_layer_west_east west $core_top $core_bottom

# EAST EDGE, NORTH TO SOUTH
# Drain request, response header, then the 32 accumulators in order.
set east [list drn_req_valid drn_req_ready {*}[bits drn_req_line 0 7] drn_req_clear {*}[bits drn_req_min_count 0 15] \
  {*}[bits drn_req_id 0 6] drn_rsp_valid drn_rsp_ready {*}[bits drn_rsp_scale 0 7] {*}[bits drn_rsp_count 0 15] \
  {*}[bits drn_rsp_id 0 6] drn_rsp_complete]
for {set accumulator 0} {$accumulator < 32} {incr accumulator} {
  lappend east {*}[bits drn_rsp_data [expr {16 * $accumulator}] [expr {16 * $accumulator + 15}]]
}
spread $east $pin_layer_west_east east $core_top $core_bottom

# SOUTH EDGE, WEST TO EAST
# The core clock enters at the middle, test and register port pins either side.
set middle [expr {$die_width / 2}]
set south_west [list {*}[bits scan_in 0 7] scan_en test_mode rst_n cfg_rst_n cfg_clk cfg_req cfg_ack cfg_write \
  {*}[bits cfg_addr 0 31]]
set south_east [list {*}[bits cfg_wdata 0 31] {*}[bits cfg_rdata 0 31] {*}[bits scan_out 0 7]]
spread $south_west $pin_layer_south south $core_left [expr {$middle - 2}]
spread [list clk] $pin_layer_south south $middle $middle
spread $south_east $pin_layer_south south [expr {$middle + 2}] $core_right

# Every port must have been placed by the lists above.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 111 "Ports without a place: [lrange $unplaced 0 20]"
}
puts "placed [llength $west] west, [llength $east] east, [expr {[llength $south_west] + 1 + [llength $south_east]}] south pins"

write_db $::env(STAGE_OUTPUT)
