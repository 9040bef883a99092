# ECO ROUTE
# Routes the ECO stage's repaired database (flow/eco.tcl), whose guides
# come from its incremental global route, and the nets that it lists beside
# the database as touched.
source flow/corners.tcl
source flow/eco_procs.tcl

set block [ord::get_db_block]
set touched [dict create]
set list [file rootname $::env(STAGE_INPUT)].nets
if {![file exists $list]} {
  utl::error FLW 611 "No list of touched nets: $list."
}
set handle [open $list]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 613 "Touched net $name is not in $::env(STAGE_INPUT)."
  }
  dict set touched $name $net
}
close $handle
puts "ECO route: [dict size $touched] touched signal nets"

# WIRES
# The router works over the whole block even when most wires are kept, and
# its first passes then cost as much as those of a full route. Two large
# changes did not converge with the other wires kept: E3 (all but 8,930
# nets kept) was at 18,050 violations after four passes, and F5 (3,032 nets
# cleared, commit b009f7c) went from 39,604 after the first pass to 13,682
# after the ninth, against 821 for the full route of F4 at its eighth. A
# change of at most 1,000 nets, a third of F5's, is therefore routed alone
# first, with every other wire kept; anything larger, a route that does not
# finish, or one that leaves more than 20 violations, is followed by the
# full reroute: every signal net routed again from its guide, about two and
# a half hours for F4. A start that stops on DRT-1231 at a pin whose net
# kept its wires clears that net, and the next of at most three starts
# begins again (in F5 the second start stopped so in its third pass, at an
# SI pin of g_lane[0].u_lane.addend[13]).
set incremental_faults 20
set eco_report $flow_build/reports/eco_drc.rpt

proc count_violations {report} {
  if {![file exists $report]} { return 0 }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

set full 1
if {[dict size $touched] <= $eco_incremental_limit} {
  clear_wires [dict values $touched]
  puts "ECO: [dict size $touched] touched signal nets lose their wires, the others keep theirs"
  # In run F5 four starts stopped (DRT-1231) at the SE pin of the unchanged
  # register g_bank[1].u_bank.live[10], whose scan-enable net net11113 had
  # kept its wires. Its neighbours within 3 um and its access point were
  # the same as in the routing stage, and a start with that net cleared
  # too went past the point. A start that stops so clears the named net,
  # and the next one starts again.
  set routed [route_starts $eco_report eco_route]
  step_done "ECO route of the touched nets"
  set violations [count_violations $eco_report]
  if {$routed && [design_is_routed] && $violations <= $incremental_faults} {
    set full 0
    puts "ECO: the touched nets routed with $violations violations"
  } else {
    puts "ECO: the incremental route is not taken (finished $routed, $violations violations); every signal net is routed again"
  }
}

if {$full} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "ECO: $destroyed signal nets lose their wires"
  file delete $eco_report
  # The full reroute runs up to 25 passes, not the routing stage's 15. In
  # run F9 its count still fell at every pass to the end (81, 57, 55 and 47
  # after passes 12 to 15, which took 7 to 18 minutes each), and the
  # router cannot resume from a routed database: a pass on kept wires knows
  # no fault until it has checked a worker (probe D1). The router ends
  # early once a pass leaves no violation (probe N1's routes stopped so
  # after their third pass under the default limit of 64). The ten passes
  # more bound the stage at about two hours beyond F9's 3 h 6 min at twelve
  # threads.
  detailed_route \
    -droute_end_iter 25 \
    -output_drc $eco_report \
    -drc_report_iter_step 5 \
    -verbose 1
  step_done "ECO route"
}

if {![design_is_routed]} {
  utl::error FLW 603 "Nets are left unrouted after the ECO route."
}
set violations 0
if {[file exists $eco_report]} {
  set handle [open $eco_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "ECO route: $violations violations left, see $eco_report"

report_design_area
write_db $::env(STAGE_OUTPUT)

# EXTRACTED TIMING
# Extraction drops the router's patches, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
read_spef -corner slow [file rootname $::env(STAGE_OUTPUT)].spef
read_spef -corner fast [file rootname $::env(STAGE_OUTPUT)].spef
set spef [file rootname $::env(STAGE_OUTPUT)].spef
read_constraints "read_spef -corner slow $spef; read_spef -corner fast $spef"
step_done extraction
report_figures "after the ECO"
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
