# Probe: search-and-repair passes of the detailed router, one at a time, on a routed database.
#
# With PROBE_CLEAR=1 the nets named in the router's fault report lose their wires first;
# every other wire is kept. The router is set up once (-single_step_dr) and then runs the
# passes of PROBE_STEPS, four numbers each: worker size in gcells, offset, maze rounds and
# rip-up mode (0 rips up only the nets of known faults, 1 every net of a worker, 3 the
# nets without a route). Each pass prints the router's count of faults.
#
#   PROBE_DB=build/flow/5_3_eco.odb PROBE_DRC=build/flow/reports/eco_drc.rpt PROBE_CLEAR=1 \
#     PROBE_STEPS="7 0 8 3  7 0 8 0" PROBE_THREADS=6 PROBE_OUT=/tmp/steps \
#     openroad -threads 6 -no_init -exit -no_splash scripts/probes/router_steps.tcl
foreach name {PROBE_DB PROBE_DRC PROBE_CLEAR PROBE_STEPS PROBE_THREADS PROBE_OUT} {
  if {![info exists ::env($name)]} { error "router_steps: $name is not set" }
}
foreach name {PROBE_DB PROBE_DRC} {
  if {![file exists $::env($name)]} { error "router_steps: $::env($name) does not exist" }
}
if {[llength $::env(PROBE_STEPS)] % 4 != 0} { error "router_steps: PROBE_STEPS takes four numbers a pass" }

read_db $::env(PROBE_DB)
set_thread_count $::env(PROBE_THREADS)
set block [ord::get_db_block]
set start [clock seconds]

# FAULTS
if {$::env(PROBE_CLEAR)} {
  set handle [open $::env(PROBE_DRC)]
  set text [read $handle]
  close $handle
  set cleared [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet [string map {\\ ""} $name]]
      if {$net eq "NULL"} { set net [$block findNet $name] }
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set cleared [$net getName] $net
    }
  }
  dict for {name net} $cleared { odb::dbWire_destroy [$net getWire] }
  puts "router_steps: [dict size $cleared] nets cleared"
}

# PASSES
# The cost weights (8 for a fault, 32 for a marked area, 8 for a fixed shape) and the marker
# decay of 0.95 are the probe's choice; the router does not print the ones of its own passes.
detailed_route -single_step_dr -output_drc $::env(PROBE_OUT).drc.rpt -verbose 1
puts "router_steps: set up in [expr {[clock seconds] - $start}] s"
foreach {size offset rounds mode} $::env(PROBE_STEPS) {
  drt::step_dr $size $offset $rounds 8 32 8 0.95 $mode true
  puts "router_steps: pass $size $offset $rounds $mode, [drt::detailed_route_num_drvs] faults after [expr {[clock seconds] - $start}] s"
}
drt::step_end
write_db $::env(PROBE_OUT).odb
