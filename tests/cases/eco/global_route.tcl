# A small block for the global routes of the ECO's repair (flow/eco.tcl,
# GUIDES). CASE_NETS buffers at the west edge of a die 10.8 um square each
# get a load at the east edge once the incremental route has started, as a
# repair's changes do, and CASE_TOUCHED nets count as touched: over the ECO
# route's limit of 1,000 the section routes the whole netlist again, at or
# under it the incremental route serves. The GUIDES section is read from
# flow/eco.tcl and run as it stands there. With CASE_MARKER set, the end of
# the incremental route also leaves a congestion marker whose comment holds
# no overflow figure, which the section must refuse (FLW-0605).
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef

set count $::env(CASE_NETS)
set work $::env(CASE_WORK)
set handle [open $work/case.v w]
puts $handle "module eco_case ();"
for {set i 0} {$i < $count} {incr i} {
  puts $handle "  wire n$i, m$i;"
  puts $handle "  BUFx2_ASAP7_75t_L w$i (.A(m$i), .Y(n$i));"
  puts $handle "  BUFx2_ASAP7_75t_L e$i (.A(), .Y());"
}
puts $handle "endmodule"
close $handle
read_verilog $work/case.v
link_design eco_case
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
set_routing_layers -signal M2-M7

source flow/eco_procs.tcl
set flow_build $work
file mkdir $work/reports
set touched [dict create]
for {set i 0} {$i < $::env(CASE_TOUCHED)} {incr i} { dict set touched n$i 1 }
global_route -start_incremental
for {set i 0} {$i < $count} {incr i} {
  [[$block findInst e$i] findITerm A] connect [$block findNet n$i]
}

if {[info exists ::env(CASE_MARKER)]} {
  rename global_route case_global_route
  proc global_route {args} {
    case_global_route {*}$args
    if {"-end_incremental" in $args} {
      set block [ord::get_db_block]
      set top [odb::dbMarkerCategory_createOrGet $block "Global route"]
      set kind [odb::dbMarkerCategory_createOrGet $top "Congestion"]
      set marker [odb::dbMarker_create $kind]
      $marker setComment $::env(CASE_MARKER)
    }
  }
}

set handle [open flow/eco.tcl]
set text [read $handle]
close $handle
set start [string first "\n# GUIDES\n" $text]
set end [string first "\n# The repaired and legalized database" $text]
if {$start < 0 || $end < $start} { error "no GUIDES section in flow/eco.tcl" }
eval [string range $text $start $end]
puts "CASE: global route ended without an error"
