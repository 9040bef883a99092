# LATE REPAIR
# A repair on the routed extraction, after the Vt swaps: the setup, slew and
# clock-pin slew misses that are left. Its
# change must stay small enough to be routed with every other wire kept
# (flow/late_route.tcl), so it repairs only what misses or stands within a
# small margin of it. In run F14 the Vt swaps left setup at -11.6 ps at SS
# (11 endpoints; 48 within 10 ps), 10 signal pins over the slew limit and
# one register clock pin at 82.0 ps at SS, all on wires that the ECO's full
# reroute had made longer than its estimates.
source flow/corners.tcl
source flow/eco_procs.tcl
source flow/late_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Every net that the repair leaves alone keeps its extracted wires. New and
# changed nets are estimated from placement with the values fitted to the
# extraction (flow/wire_rc.tcl). The incremental global route, which gave
# the ECO's estimates, is not used: opened on a routed database it counts
# the routed wires as blockages and overflows (probe EG1).
set spef [file rootname $::env(STAGE_INPUT)].spef
source flow/wire_rc.tcl
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
read_constraints "read_spef -corner slow $spef; read_spef -corner fast $spef"
report_figures routed
report_tns
set setup [worst_slack slow max]
set hold [expr {min([worst_slack slow min], [worst_slack fast min])}]
set slew_misses [sta::max_slew_violation_count]
step_done parasitics

# CLOCK PINS
# Sign-off's clock-pin slew limit is 60 ps at TT; extracted slews at SS
# read about 5% above TT on this tree (F14: 82.0 ps at SS, 77.9 ps at TT on
# the same pin). Every register clock pin over 60 ps at SS is listed.
set clock_pin_limit 60.0
set slow_clock_pins [slow_clock_sinks $clock_pin_limit]
puts "clock pins over $clock_pin_limit ps at SS: [llength $slow_clock_pins]"

# ROUTING FAULTS
# The last route's faults are not routed again here. In run F15 this stage
# took every net with a pin within 1.5 um of F14's one fault (73 nets, 54
# of them read data of the banks' macros in the centre strip), and 84 of
# the 170 faults that its route left lay on such read-data nets; with only
# the fault's two nets cleared, the fault came back in each of five passes
# (probe RF1). A fault that a route leaves is mended by the wire patch
# (flow/wire_patch.tcl).

set list [file rootname $::env(STAGE_OUTPUT)].nets
if {$setup >= 0 && $hold >= 0 && $slew_misses == 0 && [llength $slow_clock_pins] == 0} {
  puts "late repair: nothing to repair"
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  file copy -force $spef [file rootname $::env(STAGE_OUTPUT)].spef
  close [open $list w]
  exit
}

snapshot_cells
snapshot_pins

# SLEW
# The margin of 10% gives the route's detours room; at the ECO's repair a
# margin of 0 left F14 35 pins over once the wires were extracted.
repair_signal_nets -slew_margin 10 -cap_margin 10 -max_utilization 60
report_figures "slew repair"
step_done "slew repair"

# SETUP
# Endpoints within 10 ps of a miss are repaired too (48 in F14), for the
# same reason.
repair_timing -setup -setup_margin 10 -repair_tns 100 \
  -max_iterations 500 \
  -max_utilization 60 \
  -verbose
report_figures "setup repair"
report_tns
step_done "setup repair"

# HOLD
repair_hold 5 \
  -max_passes 5 \
  -max_buffer_percent 0.2 \
  -max_utilization 60
report_figures "hold repair"
report_tns
report_check_types -max_slew -max_capacitance -violators
step_done "hold repair"

# CLOCK PINS, MOVED
# Each listed pin moves to the leaf net, of the same clock and gate, whose
# buffer stands nearest to it. In F14 the one pin over hung on a branch net
# (clknet_branch_198) 73 um from its buffer, one level above its peers, so
# the move also gives it their depth. Nothing is timed after this: nets
# changed outside the resizer leave its parasitics in a state that it
# refuses (EST-0104), so the moved pins are timed again on the route's
# extraction, by the Vt-swap stage that follows it.
move_clock_sinks $slow_clock_pins

# LEGALIZE, TOUCHED NETS
legalize_changed
set touched [touched_nets [dict create]]
puts "late repair: [dict size $touched] signal nets touched"
if {[dict size $touched] > $eco_incremental_limit} {
  utl::error FLW 1002 "The late repair touched [dict size $touched] nets, over the limit of $eco_incremental_limit that a route with the other wires kept takes."
}

# DATABASE, THEN GUIDES
# The database keeps every wire. The guides come from a global route of the
# whole repaired netlist with every signal wire removed, in this session
# only, and the routing stage's layer adjustments: with the wires left in
# place the global router counts them as blockages (probe EG1). The route
# stage reads the guides, clears the touched nets and routes them.
write_db $::env(STAGE_OUTPUT)
set handle [open $list w]
foreach name [lsort [dict keys $touched]] { puts $handle $name }
close $handle

set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "guides: $destroyed signal nets without their wires in this session"
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.00
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.00
set congestion $flow_build/reports/late_congestion.rpt
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
  utl::error FLW 1003 "The global route of the repaired netlist left overflow ($message); see $congestion."
}
write_guides [file rootname $::env(STAGE_OUTPUT)].guide
step_done "global route"
