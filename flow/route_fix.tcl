source flow/corners.tcl
source flow/eco_procs.tcl

set block [ord::get_db_block]

# ROUTING FAULTS LEFT BY THE ECO
# The ECO stage reroutes every signal net and stops after 15 rounds. On F2's
# routed database (run E2) it left 12 faults, shorts and spacing of M2 and M3
# against the grid's vias in the centre strip, and so did the routing stage
# of run F3 (15). Here only the signal nets named in the ECO's last report
# lose their wires and are routed again, with every other wire kept, in at
# most three starts: a net whose pin the router finds no access to
# (DRT-1231) loses its wires too before the next start.
set report $flow_build/reports/eco_drc.rpt
if {![file exists $report]} {
  utl::error FLW 801 "No report of the ECO route: $report."
}
set faults [dict create]
set handle [open $report]
set text [read $handle]
close $handle
set eco_violations [regexp -all -line {^\s*violation type:} $text]
foreach line [split $text "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
    if {$net eq "NULL"} {
      puts "route fix: net $name of the report is not in the database, left as it is"
      continue
    }
    if {[$net isSpecial]} continue
    dict set faults [$net getName] $net
  }
}
puts "route fix: [dict size $faults] signal nets named in $report"

if {[dict size $faults] == 0} {
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  file copy -force [file rootname $::env(STAGE_INPUT)].spef [file rootname $::env(STAGE_OUTPUT)].spef
  exit
}

set fix_report $flow_build/reports/route_fix_drc.rpt
clear_wires [dict values $faults]
set routed [route_starts $fix_report route_fix]
if {!$routed} {
  utl::error FLW 803 "The route fix did not finish (see route_fix_start*.log)."
}
if {![design_is_routed]} {
  utl::error FLW 804 "Nets are left unrouted after the route fix."
}
set violations 0
if {[file exists $fix_report]} {
  set handle [open $fix_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route fix: $violations violations left, see $fix_report ($eco_violations after the ECO)"

# The fix is taken only when it leaves fewer faults than the ECO did;
# otherwise the ECO's database and parasitics go on unchanged.
if {$violations >= $eco_violations} {
  puts "route fix: not taken, the ECO's database goes on"
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  file copy -force [file rootname $::env(STAGE_INPUT)].spef [file rootname $::env(STAGE_OUTPUT)].spef
  exit
}

report_design_area
write_db $::env(STAGE_OUTPUT)

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUTPUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
read_constraints "read_spef -corner slow $spef; read_spef -corner fast $spef"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
