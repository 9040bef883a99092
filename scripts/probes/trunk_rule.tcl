# Usage: FLOW_BUILD=... PLATFORM_DIR=build/tech/asap7 THREADS=1 DONT_USE_CELLS=... \
#        FUNC_SDC=constraints/func.sdc STAGE_INPUT=5_1_global_route.odb openroad -exit scripts/probes/trunk_rule.tcl
# A probe, not a check: on a global-route database, every clock net that a
# buffer drives and that drives a buffer, inverter or gate gets a rule of
# twice, then three times, the width (twice the spacing) on M4 to M7, and
# the clock-tree pins over 80 ps are counted on global route's estimates
# with the platform's wire values before and after. The global routes stay
# as they are. The closure record's figures for the trunk rule come from it.
source flow/corners.tcl
estimate_parasitics -global_routing
read_constraints {estimate_parasitics -global_routing}
set block [ord::get_db_block]
set trunks {}
foreach net [clock_nets] {
  set driven_by_buffer 0
  set drives 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      if {[string match BUF* $master]} { set driven_by_buffer 1 }
    } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
      incr drives
    }
  }
  if {$driven_by_buffer && $drives > 0} { lappend trunks $net }
}
puts "TRUNKS [llength $trunks] nets"
report_tree_slew
foreach width {2 3} {
  create_ndr -name TRUNK_${width}W -spacing "M4:M7 *2" -width "M4:M7 *$width"
  set rule [$block findNonDefaultRule TRUNK_${width}W]
  foreach net $trunks { $net setNonDefaultRule $rule }
  estimate_parasitics -global_routing
  puts "TRUNKS width x$width:"
  report_tree_slew
}
