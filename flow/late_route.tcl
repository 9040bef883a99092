# LATE ROUTE
# Routes the nets that the late repair (flow/late_repair.tcl) lists beside
# its database as touched, from the guides that it wrote beside it, with
# every other wire kept. It has no full reroute to fall back on: a route
# that does not finish stops the stage, and the faults that it leaves are
# reported and judged at sign-off.
source flow/corners.tcl
source flow/eco_procs.tcl

set block [ord::get_db_block]
set stem [file rootname $::env(STAGE_INPUT)]
if {![file exists $stem.nets]} {
  utl::error FLW 1021 "No list of touched nets: $stem.nets."
}
set touched [dict create]
set handle [open $stem.nets]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1022 "Touched net $name is not in $::env(STAGE_INPUT)."
  }
  dict set touched $name $net
}
close $handle
puts "late route: [dict size $touched] touched signal nets"

if {[dict size $touched] == 0} {
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  file copy -force $stem.spef [file rootname $::env(STAGE_OUTPUT)].spef
  exit
}

# GUIDES
# Every touched net must have a guide from the repair's global route.
if {![file exists $stem.guide]} {
  utl::error FLW 1023 "No guides of the late repair: $stem.guide."
}
read_guides $stem.guide
set unguided {}
dict for {name net} $touched {
  if {[llength [$net getGuides]] == 0} { lappend unguided $name }
}
if {[llength $unguided] > 0} {
  utl::error FLW 1024 "[llength $unguided] touched nets have no guide in $stem.guide: [lrange $unguided 0 4]"
}

# ROUTE
# At most three starts (flow/eco_procs.tcl); a pin without access clears
# its net before the next. Probe RF1, which rerouted F14's fault's two nets
# with every other wire kept, took 26 and 25 minutes for its first two
# passes at twelve threads and a few minutes for each later one.
clear_wires [dict values $touched]
set report $flow_build/reports/late_route_drc.rpt
set routed [route_starts $report late_route]
step_done "late route"
if {!$routed} {
  utl::error FLW 1025 "The late route did not finish (see late_route_start*.log)."
}
if {![design_is_routed]} {
  utl::error FLW 1026 "Nets are left unrouted after the late route."
}
set violations 0
if {[file exists $report]} {
  set handle [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "late route: $violations violations left, see $report"

report_design_area
write_db $::env(STAGE_OUTPUT)

# EXTRACTED TIMING
# Extraction drops the router's patches, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUTPUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
read_constraints "read_spef -corner slow $spef; read_spef -corner fast $spef"
step_done extraction
report_figures "after the late route"
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
