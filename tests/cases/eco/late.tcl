# A small block for the checks of the late repair (flow/late_repair.tcl,
# flow/late_procs.tcl) and the late route (flow/late_route.tcl). CASE_NETS
# nets run from buffers at the west edge of a die 10.8 um square to buffers
# at the east edge. CASE_KIND picks the check:
#   guides         the repair's DATABASE, THEN GUIDES section, then the
#                  route's GUIDES section, as they stand in the flow;
#   guides_missing the same with a touched net that has no guide, which
#                  must stop on FLW-1024.
# With 1,500 nets the repair's global route overflows and must stop on
# FLW-1003.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef

set count $::env(CASE_NETS)
set kind $::env(CASE_KIND)
set work $::env(CASE_WORK)
set handle [open $work/case.v w]
puts $handle "module late_case ();"
for {set i 0} {$i < $count} {incr i} {
  puts $handle "  wire n$i, m$i;"
  puts $handle "  BUFx2_ASAP7_75t_L w$i (.A(m$i), .Y(n$i));"
  puts $handle "  BUFx2_ASAP7_75t_L e$i (.A(n$i), .Y());"
}
puts $handle "  wire lone;"
puts $handle "  BUFx2_ASAP7_75t_L l0 (.A(lone), .Y());"
puts $handle "endmodule"
close $handle
read_verilog $work/case.v
link_design late_case
initialize_floorplan -die_area {0 0 10.8 10.8} -core_area {0.54 0.54 10.26 10.26} -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set rows 30
for {set i 0} {$i < $count} {incr i} {
  set y [expr {int((0.54 + 0.27 * ($i % $rows)) * $dbu)}]
  foreach {side x} [list w 0.6 e 9.6] {
    set inst [$block findInst $side$i]
    $inst setLocation [expr {int($x * $dbu)}] $y
    $inst setPlacementStatus PLACED
  }
}
[$block findInst l0] setLocation [expr {5 * $dbu}] [expr {int(0.54 * $dbu)}]
[$block findInst l0] setPlacementStatus PLACED
set_routing_layers -signal M2-M7

source flow/eco_procs.tcl
source flow/late_procs.tcl
set flow_build $work
file mkdir $work/reports

proc section {file first last} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "\n# $first\n" $text]
  set end [expr {$last eq "" ? [string length $text] : [string first "\n# $last\n" $text]}]
  if {$start < 0 || $end < $start} { error "no section $first in $file" }
  return [string range $text $start $end]
}

set touched [dict create]
foreach name {n0 n1 n2} { dict set touched $name [$block findNet $name] }
if {$kind eq "guides_missing"} {
  # A net of one pin gets no guide from the global router.
  dict set touched lone [$block findNet lone]
}
set ::env(STAGE_OUTPUT) $work/late_repair.odb
set list $work/late_repair.nets
set eco_incremental_limit 1000
eval [section flow/late_repair.tcl "DATABASE, THEN GUIDES" ""]
set ::env(STAGE_INPUT) $work/late_repair.odb
set stem $work/late_repair
eval [section flow/late_route.tcl GUIDES ROUTE]
puts "CASE: ended without an error"
