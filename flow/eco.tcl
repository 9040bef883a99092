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

# REPAIR ROUND
# Only when the routed database misses: the changed cells are legalized in
# place, every net on a new, moved or resized cell loses its wires, and those
# nets alone are routed again.
if {$setup < 0 || $hold < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  if {$setup < 0} { repair_timing -setup -setup_margin 0 -repair_tns 100 }
  if {$hold < 0} { repair_timing -hold -hold_margin 5 }
  detailed_placement
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "ECO: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route \
    -droute_end_iter 15 \
    -output_drc $flow_build/reports/eco_drc.rpt \
    -verbose 1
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
