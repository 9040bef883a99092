# Usage: FLOW_BUILD=... PLATFORM_DIR=build/tech/asap7 THREADS=4 DONT_USE_CELLS=... \
#        FUNC_SDC=constraints/func.sdc STAGE_INPUT=4_1_cts.odb openroad -exit scripts/probes/clock_layers.tcl
# A probe, not a check: global route of a tree-stage database with every
# non-default rule taken off and the clock nets' layer range at M6 to M7,
# then the count of global-route guides by layer for the clock nets that
# reach a register or macro (leaf) and for the others (trunk). It writes
# nothing. The closure record's probe L1 comes from it.
source flow/corners.tcl
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -congestion_iterations 30 -verbose
set stats [dict create]
foreach net [clock_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(SDF|DFF|fakeram)} [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
  }
  foreach guide [$net getGuides] {
    dict incr stats "[expr {$leaf ? {leaf} : {trunk}}] [[$guide getLayer] getName]"
  }
}
dict for {key count} $stats { puts "GUIDES $key $count" }
