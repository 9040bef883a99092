# Stage helper of the hold trim (flow/hold_trim.sh): whether the hold
# buffers that flow/hold_surplus.py lists (each with its own spare slack of
# at least the margin) can go together from the routed design. It removes
# them all, times the design again and counts the endpoints under the
# margin at SS and FF in the mode of FUNC_SDC, naming the worst at FF. The
# joined nets of removed buffers may lose their extracted wires, which
# makes their delay shorter and so errs on the side of hold. With HOLD_LIST
# set to - it times the database and removes nothing.
# Environment: STAGE_INPUT (routed database), HOLD_SPEF (its extraction; by
# default the .spef beside it), HOLD_LIST (names, one a line, or -),
# HOLD_MARGIN (ps), and optionally HOLD_ENDS, where every endpoint under the
# margin is written as "corner endpoint slack", and HOLD_OUT, where the
# edited database is written. No path is searched with -through here: such
# a search leaves its pins constrained, and the resizer then refuses to
# remove their buffers (RSZ-0097).
source flow/corners.tcl
source flow/rvt.tcl

foreach name {STAGE_INPUT HOLD_LIST HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL hold_removal: $name is not set"
    exit 1
  }
}
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  set spef $::env(HOLD_SPEF)
} else {
  set spef [file rootname $::env(STAGE_INPUT)].spef
}
if {![file readable $spef]} {
  puts "FAIL hold_removal: cannot read $spef"
  exit 1
}
read_spef -corner slow $spef
read_spef -corner fast $spef
read_constraints "read_spef -corner slow $spef; read_spef -corner fast $spef"
set margin $::env(HOLD_MARGIN)
set block [ord::get_db_block]

proc worst {corner kind} {
  set paths [find_timing_paths -corner $corner -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { return 1e6 }
  return [get_property [lindex $paths 0] slack]
}

# Endpoints under the margin at a corner, with their slack.
proc under {corner margin} {
  set ends {}
  foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}

puts [format "hold_removal: before: setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps; under %s ps: %d at SS, %d at FF" \
  [worst slow max] [worst slow min] [worst fast min] $margin [llength [under slow $margin]] [llength [under fast $margin]]]
set removed 0
if {$::env(HOLD_LIST) ne "-"} {
  set handle [open $::env(HOLD_LIST)]
  set names [lsearch -all -inline -not -exact [split [string trim [read $handle]] "\n"] ""]
  close $handle
  foreach name $names {
    if {[$block findInst $name] eq "NULL" || ![regexp {^hold[0-9]+$} $name]} {
      puts "FAIL hold_removal: $name is not a hold buffer of $::env(STAGE_INPUT)"
      exit 1
    }
  }
  # The cells go in as separate arguments: remove_buffers hands its argument
  # list to get_cells, and one argument holding a collection of many cells
  # matched nothing, so it removed every buffer of the design (10,388, the
  # clock trees' among them), not the 1,301 listed.
  set before_count [llength [$block getInsts]]
  remove_buffers {*}[get_cells $names]
  set gone [expr {$before_count - [llength [$block getInsts]]}]
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  if {$gone != $removed} {
    puts "FAIL hold_removal: $gone instances went, $removed of them listed"
    exit 1
  }
}
set ss [under slow $margin]
set ff [under fast $margin]
puts [format "hold_removal: %d of the list removed; after: setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps; under %s ps: %d at SS, %d at FF (%s)" \
  $removed [worst slow max] [worst slow min] [worst fast min] $margin [llength $ss] [llength $ff] $::env(FUNC_SDC)]
foreach item [lrange $ff 0 9] {
  puts [format "hold_removal: FF %-70s %7.1f ps" {*}$item]
}
# Every endpoint under the margin, for the next list.
if {[info exists ::env(HOLD_ENDS)] && $::env(HOLD_ENDS) ne ""} {
  set handle [open $::env(HOLD_ENDS) w]
  foreach {corner items} [list SS $ss FF $ff] {
    foreach item $items { puts $handle "$corner [lindex $item 0] [format %.2f [lindex $item 1]]" }
  }
  close $handle
}
if {[info exists ::env(HOLD_OUT)] && $::env(HOLD_OUT) ne ""} {
  write_db $::env(HOLD_OUT)
}
