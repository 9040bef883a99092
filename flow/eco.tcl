source flow/corners.tcl

set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The routed database is judged on the wires that the routing stage
# extracted. Extraction here would drop the router's patches from the
# database that this stage writes.
set spef [file rootname $::env(STAGE_INPUT)].spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup $hold]
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ROUTING FAULTS
# The routing stage stops after 15 rounds. The signal nets named in its last
# report lose their wires and are routed again with the repair's nets.
set faults [dict create]
set report $flow_build/reports/detail_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 601 "No report of the routing stage: $report."
}
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set faults $name $net
  }
}
close $handle
puts "routing faults: [dict size $faults] signal nets named in $report"

# REPAIR ROUND
# Only when the routed database misses: the changed cells are legalized in
# place, every net on a new, moved or resized cell loses its wires, and those
# nets alone are routed again. Extracted wires raised some fanout trees over
# the slew limit (430 ps against 320), so the electrical repair runs first.
if {$setup < 0 || $hold < 0 || [dict size $faults] > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0 -repair_tns 100
  repair_timing -hold -hold_margin 5
  detailed_placement
  check_placement -verbose

  # A new or changed cell can close off the pins of its neighbours to the
  # wires left in place, and the router then stops on them (DRT-1231, seen
  # on a scan input next to a new hold buffer). So every cell within 2 um
  # of a changed one has its nets routed again as well.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    lappend changed $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {2 * $dbu}]
  set bin [expr {10 * $dbu}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $inst
  }
  set touched $faults
  set neighbours 0
  foreach inst $changed {
    set box [$inst getBBox]
    set column [expr {[$box xMin] / $bin}]
    set row [expr {[$box yMin] / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {![dict exists $bins $key]} continue
        foreach other [dict get $bins $key] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin ||
              [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} continue
          if {$other ne $inst} { incr neighbours }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
          }
        }
      }
    }
  }
  puts "ECO: [llength $changed] changed cells, $neighbours neighbours"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "ECO: [dict size $touched] nets to route again"
  global_route -end_incremental
  set eco_report $flow_build/reports/eco_drc.rpt
  detailed_route \
    -droute_end_iter 15 \
    -output_drc $eco_report \
    -verbose 1
  set violations 0
  if {[file exists $eco_report]} {
    set handle [open $eco_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "ECO route: $violations violations left, see $eco_report"
  write_db $::env(STAGE_OUTPUT)

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [file rootname $::env(STAGE_OUTPUT)].spef
  read_spef -corner slow [file rootname $::env(STAGE_OUTPUT)].spef
  read_spef -corner fast [file rootname $::env(STAGE_OUTPUT)].spef
  puts [format "after the ECO: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
} else {
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  file copy -force $spef [file rootname $::env(STAGE_OUTPUT)].spef
}
