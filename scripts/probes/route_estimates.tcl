# Usage: FITTED=0|1 FLOW_BUILD=... PLATFORM_DIR=build/tech/asap7 THREADS=1 DONT_USE_CELLS=... \
#        FUNC_SDC=constraints/func.sdc STAGE_INPUT=5_1_global_route.odb openroad -exit scripts/probes/route_estimates.tcl
# A probe, not a check: setup, TNS, hold and slew violations, the clock-tree
# pins over 80 ps and the port registers' offset on a global-route
# database's estimates, with the platform's wire values (FITTED=0) or with
# those fitted to extraction (FITTED=1, flow/wire_rc.tcl). The closure
# record's tables on fitted values at global route come from it.
source flow/corners.tcl
if {$::env(FITTED)} { source flow/wire_rc.tcl }
estimate_parasitics -global_routing
read_constraints {estimate_parasitics -global_routing}
puts [format "ESTIMATES fitted=%s: setup %.1f ps, TNS %.1f ns, hold %.1f ps, %d slew violations" $::env(FITTED) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]]
report_tree_slew
report_port_skew
