# Probe: route the nets of the router's faults again with every other signal wire held.
#
# Each held net gets its wires copied as special wiring and is marked special, so that the
# router keeps them as fixed shapes; its guides are cleared, since the router stops on the
# guides of a special net (DRT-0218). The faults' nets, and with PROBE_BLOAT (um) every net
# with a wire within that distance of a fault, lose their wires and are routed. The held
# nets then get their special wiring removed, and the probe counts those whose wires changed.
#
#   PROBE_DB=build/flow/5_3_eco.odb PROBE_DRC=build/flow/reports/eco_drc.rpt PROBE_BLOAT=0 \
#     PROBE_THREADS=4 PROBE_OUT=/tmp/held openroad -threads 4 -no_init -exit -no_splash \
#     scripts/probes/held_route.tcl
foreach name {PROBE_DB PROBE_DRC PROBE_BLOAT PROBE_THREADS PROBE_OUT} {
  if {![info exists ::env($name)]} { error "held_route: $name is not set" }
}
foreach name {PROBE_DB PROBE_DRC} {
  if {![file exists $::env($name)]} { error "held_route: $::env($name) does not exist" }
}
set threads $::env(PROBE_THREADS)
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bloat [expr {round($::env(PROBE_BLOAT) * $dbu)}]
set t0 [clock seconds]

# FAULTS
set handle [open $::env(PROBE_DRC)]
set text [read $handle]
close $handle
set targets [dict create]
set boxes {}
foreach line [split $text \n] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach {m name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet [string map {\\ ""} $name]]
      if {$net eq "NULL"} { set net [$block findNet $name] }
      if {$net eq "NULL"} { puts "held_route: net $name of the report is not in the database"; continue }
      if {[$net isSpecial]} continue
      dict set targets [$net getName] $net
    }
  }
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend boxes [list [expr {round($x1*$dbu)-$bloat}] [expr {round($y1*$dbu)-$bloat}] [expr {round($x2*$dbu)+$bloat}] [expr {round($y2*$dbu)+$bloat}]]
  }
}
puts "held_route: [dict size $targets] nets named, [llength $boxes] boxes"

proc hits {shape boxes} {
  foreach b $boxes {
    if {[$shape xMax] >= [lindex $b 0] && [$shape xMin] <= [lindex $b 2] && [$shape yMax] >= [lindex $b 1] && [$shape yMin] <= [lindex $b 3]} { return 1 }
  }
  return 0
}
proc box_hits {r boxes} {
  foreach b $boxes {
    if {[$r xMax] >= [lindex $b 0] && [$r xMin] <= [lindex $b 2] && [$r yMax] >= [lindex $b 1] && [$r yMin] <= [lindex $b 3]} { return 1 }
  }
  return 0
}

set pitr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set pshape [odb::dbWirePathShape]

proc wire_sum {wire} {
  global pitr path pshape
  set sum 0
  $pitr begin $wire
  while {[$pitr getNextPath $path]} {
    while {[$pitr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      set sum [expr {$sum + [$shape xMin] + 3*[$shape yMin] + 5*[$shape xMax] + 7*[$shape yMax]}]
    }
  }
  return $sum
}

# NEIGHBOURS
if {$bloat > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $targets [$net getName]]} continue
    $pitr begin [$net getWire]
    set found 0
    while {!$found && [$pitr getNextPath $path]} {
      while {[$pitr getNextShape $pshape]} {
        if {[hits [$pshape cget -shape] $boxes]} { set found 1; break }
      }
    }
    if {$found} { dict set targets [$net getName] $net }
  }
}
puts "held_route: [dict size $targets] target nets after bloat $::env(PROBE_BLOAT) um ([expr {[clock seconds]-$t0}] s)"
set noguide 0
dict for {name net} $targets { if {[llength [$net getGuides]] == 0} { incr noguide } }
puts "held_route: $noguide targets without guides"

# HELD NETS
set held {}
set sboxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $targets [$net getName]]} continue
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  $pitr begin $wire
  while {[$pitr getNextPath $path]} {
    while {[$pitr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr sboxes
    }
  }
  lappend held [list $net [$wire count] [wire_sum $wire]]
  $net clearGuides
  $net setSpecial
}
puts "held_route: [llength $held] nets held with $sboxes special shapes ([expr {[clock seconds]-$t0}] s)"

dict for {name net} $targets { odb::dbWire_destroy [$net getWire] }

set_thread_count $threads
detailed_route -droute_end_iter 20 -output_drc $::env(PROBE_OUT).drc.rpt -verbose 1
puts "held_route: routed ([expr {[clock seconds]-$t0}] s)"

# RELEASE
set changed 0
foreach item $held {
  lassign $item net count sum
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} { incr changed; puts "held net [$net getName] lost its wire"; continue }
  if {[$wire count] != $count || [wire_sum $wire] != $sum} { incr changed; if {$changed < 10} { puts "held net [$net getName] changed" } }
}
puts "held_route: $changed held nets changed"
set unrouted 0
dict for {name net} $targets { if {[$net getWire] eq "NULL"} { incr unrouted } }
puts "held_route: $unrouted targets unrouted"
write_db $::env(PROBE_OUT).odb
puts "held_route: done ([expr {[clock seconds]-$t0}] s)"
