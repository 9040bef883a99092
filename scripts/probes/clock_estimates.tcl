# Usage: FLOW_BUILD=... PLATFORM_DIR=build/tech/asap7 THREADS=2 DONT_USE_CELLS=... FUNC_SDC=constraints/func.sdc \
#        STAGE_INPUT=5_1_global_route.odb PROBE_WORK=folder openroad -exit scripts/probes/clock_estimates.tcl
# A probe, not a check: a global-route database's figures with the fitted
# wire values (flow/wire_rc.tcl), first as the global-route stage reads them
# (every net from its guides, resistance times the routing factor), then
# with the trunk nets of the clock trees (clock nets that drive a buffer,
# inverter or clock gate) estimated as at placement instead, with the clock
# wire values of wire_rc.tcl (no routing factor), which the wire RC record
# found within 4% of extraction for the long clock nets.
source flow/corners.tcl
source flow/wire_rc.tcl
set work $::env(PROBE_WORK)
file mkdir $work
set block [ord::get_db_block]

proc figures {label} {
  puts [format "FIGURES %s: setup %.1f ps, TNS %.1f ns, hold %.1f ps, %d slew violations" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]]
  report_tree_slew
  report_port_skew
}

# Trunk nets.
set trunks [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      dict set trunks [string map {\\ {}} [$net getName]] 1
      break
    }
  }
}
puts "PROBE [dict size $trunks] trunk nets"

# Placement estimates of every net, written out; the trunk nets' sections kept.
# The estimator writes one file for each corner, with the same wires.
estimate_parasitics -placement -spef_file $work/placement.spef
set handle [open $work/placement_slow.spef]
set text [read $handle]
close $handle
set first [string first "\n*D_NET " $text]
set header [string range $text 0 $first]
set names [dict create]
if {[regexp {\*NAME_MAP\n(.*?)\n\n} $header -> map]} {
  foreach line [split $map "\n"] {
    if {[regexp {^(\*\d+)\s+(\S+)} $line -> index name]} { dict set names $index [string map {\\ {}} $name] }
  }
}
set out [open $work/trunks.spef w]
puts -nonewline $out $header
set kept 0
foreach section [lrange [split [string map [list "\n*D_NET " "\x01*D_NET "] [string range $text $first end]] "\x01"] 1 end] {
  regexp {^\*D_NET (\S+)} $section -> reference
  set name [expr {[dict exists $names $reference] ? [dict get $names $reference] : [string map {\\ {}} $reference]}]
  if {![dict exists $trunks $name]} continue
  puts -nonewline $out "\n$section"
  incr kept
}
close $out
puts "PROBE $kept trunk nets written to $work/trunks.spef"
if {$kept != [dict size $trunks]} { puts "PROBE WARNING: [expr {[dict size $trunks] - $kept}] trunk nets not found in the estimate's SPEF" }

estimate_parasitics -global_routing
read_constraints {estimate_parasitics -global_routing}
figures "global route, every net from its guides"

set spef $work/trunks.spef
read_constraints "estimate_parasitics -global_routing; read_spef -corner slow $spef; read_spef -corner fast $spef"
figures "global route, trunk nets as at placement"
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
