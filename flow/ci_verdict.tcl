set build [lindex $argv 0]
set failures 0

proc verdict {name passed detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} { incr failures }
}

proc contents {path} {
  if {![file exists $path]} { return "" }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# CONSTRAINTS THAT MATCH NOTHING
foreach mode {func shift} {
  set log [contents $build/logs/ci_$mode.log]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects|no matches).*$} $log]
  verdict sdc:$mode:matched [expr {$log ne "" && [llength $unmatched] == 0}] \
    [expr {$log eq "" ? "no log" : "[llength $unmatched] unmatched: [lrange $unmatched 0 2]"}]
}

# UNCONSTRAINED ENDPOINTS
set report [contents $build/reports/ci_func_unconstrained.rpt]
set setup [contents $build/reports/ci_func_check_setup.rpt]
set unconstrained [regexp -all -inline -line {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $report]
set unclocked [regexp -all -inline -line {^Warning: There (?:is|are) \d+ unclocked register/latch pins?\.$} $setup]
verdict timing:unconstrained [expr {[file exists $build/reports/ci_func_unconstrained.rpt] && [llength $unconstrained] == 0}] \
  [expr {[llength $unconstrained] ? [lindex $unconstrained 0] : "none in func"}]
verdict timing:unclocked [expr {[file exists $build/reports/ci_func_check_setup.rpt] && [llength $unclocked] == 0}] \
  [expr {[llength $unclocked] ? [lindex $unclocked 0] : "none in func"}]

# MACROS
set report [contents $build/reports/ci_macros.rpt]
set legal [regexp -all -line {^legal } $report]
set illegal [regexp -all -inline -line {^illegal .*$} $report]
verdict macros:legal [expr {$legal == 12 && [llength $illegal] == 0}] "$legal legal of 12 [lrange $illegal 0 2]"

# SUPPLY
foreach net {VDD VSS} {
  set report [contents $build/reports/ci_grid_$net.rpt]
  set log [contents $build/logs/ci_func.log]
  set connected [regexp "All shapes on net $net are connected" "$report$log"]
  verdict supply:grid_$net $connected [expr {$connected ? "grid connected" : "no connected grid reported"}]
}
set report [contents $build/reports/ci_supply.rpt]
verdict supply:pins [regexp -line {^supply pins unconnected: 0$} $report] \
  [expr {$report eq "" ? "no report" : [lindex [split [string trim $report] "\n"] end]}]

puts "CI FLOW [expr {$failures == 0 ? "PASS" : "FAIL"}]: $failures failed"
exit [expr {$failures == 0 ? 0 : 1}]
