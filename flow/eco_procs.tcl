# Step times, timing figures and router starts of the ECO's repair
# (flow/eco.tcl), its route (flow/eco_route.tcl) and the route fix
# (flow/route_fix.tcl).

set step_start [clock seconds]

proc step_done {step} {
  global step_start
  set now [clock seconds]
  puts [format "ECO step %s: %d s" $step [expr {$now - $step_start}]]
  set step_start $now
}

proc worst_slack {corner delay} {
  set path [lindex [find_timing_paths -sort_by_slack -corner $corner -path_delay $delay] 0]
  if {$path eq ""} { return 0.0 }
  return [get_property $path slack]
}

proc report_figures {label} {
  puts [format "%s: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF, %d slew violations" \
    $label [worst_slack slow max] [worst_slack slow min] [worst_slack fast min] [sta::max_slew_violation_count]]
}


# The largest change, in touched nets, that the ECO's route (flow/eco_route.tcl)
# routes with every other wire kept; see the reasons there. A larger one is
# routed again whole, and the repair (flow/eco.tcl) makes its guides so.
set eco_incremental_limit 1000

# ROUTE STARTS
# The ECO's route (flow/eco_route.tcl) and the route fix (flow/route_fix.tcl)
# route the nets without wires while every other wire is kept.
proc clear_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# The router names the pin without access only in its messages, as
# "[ERROR DRT-1231] Pin NAME does not have access point"; the error that
# reaches the script holds the code alone. Each start therefore copies its
# messages to a file of its own (utl::teeFileBegin), which is closed, and so
# written out, before it is read: in run F5 the stage's log, read at once,
# did not yet hold the line. The last such line gives the pin and its net,
# or nothing if the file has none.
proc no_access_net {messages} {
  if {![file exists $messages]} { utl::error FLW 612 "No router messages in $messages." }
  set handle [open $messages]
  set lines [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {[llength $lines] == 0} { return {} }
  set pin_name [lindex $lines end]
  set slash [string last / $pin_name]
  set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { return {} }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return {} }
  return [list $pin_name [$iterm getNet]]
}

# At most three starts of the router. A net whose pin the router finds no
# access to (DRT-1231) loses its wires before the next start. Returns 1 when
# a start finished, 0 when one stopped on anything else or all three
# stopped. LABEL names the messages and the files of the starts
# ($flow_build/logs/LABEL_startN.log).
proc route_starts {report label} {
  global flow_build
  for {set start 1} {$start <= 3} {incr start} {
    file delete $report
    set messages $flow_build/logs/${label}_start$start.log
    utl::teeFileBegin $messages
    set failed [catch {
      detailed_route \
        -droute_end_iter 15 \
        -output_drc $report \
        -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} { return 1 }
    set net ""
    if {[regexp {DRT-1231} $message]} {
      lassign [no_access_net $messages] pin_name net
    }
    if {$net eq ""} {
      puts "$label: start $start stopped: $message"
      return 0
    }
    puts "$label: start $start found no access to $pin_name, [$net getName] loses its wires too"
    clear_wires [list $net]
  }
  puts "$label: three starts stopped"
  return 0
}
