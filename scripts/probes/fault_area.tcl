# Probe: where the router's faults lie and what is there.
#
# Reads a routed database and the router's violation report, and prints:
# - the faults by type and layer, and the 6 um square that holds the most of them;
# - the signal nets that the report names most often, with their driver, fanout and span;
# - the cells in the worst square by master, and its cell area share and pin count against
#   the median square of the same rows of the strip.
# It changes nothing.
#
#   PROBE_DB=build/flow/5_2_detail_route.odb PROBE_DRC=build/flow/reports/detail_route_drc.rpt \
#     openroad -threads 1 -no_init -exit -no_splash scripts/probes/fault_area.tcl
foreach name {PROBE_DB PROBE_DRC} {
  if {![info exists ::env($name)]} { error "fault_area: $name is not set" }
  if {![file exists $::env($name)]} { error "fault_area: $::env($name) does not exist" }
}
set square 6.0

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# FAULTS
set handle [open $::env(PROBE_DRC)]
set text [read $handle]
close $handle
set faults {}
set type ""
set nets {}
foreach line [split $text "\n"] {
  if {[regexp {^violation type:\s*(.*\S)} $line -> type]} {
    set nets {}
  } elseif {[regexp {^\s*srcs:} $line]} {
    set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
               $line -> x0 y0 x1 y1 layer]} {
    lappend faults [list $type $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $nets]
  } elseif {[string trim $line] ne ""} {
    error "fault_area: unread line in the report: $line"
  }
}
if {[llength $faults] == 0} { error "fault_area: no fault in $::env(PROBE_DRC)" }
puts "faults: [llength $faults]"
foreach fault $faults {
  dict incr by_kind "[lindex $fault 0] on [lindex $fault 1]"
  set key "[expr {int([lindex $fault 2] / $square)}],[expr {int([lindex $fault 3] / $square)}]"
  dict incr by_square $key
  foreach name [lindex $fault 4] { dict incr by_net $name }
}
dict for {kind count} $by_kind { puts [format "  %4d %s" $count $kind] }
set worst [lindex [lsort -stride 2 -index 1 -integer -decreasing $by_square] 0]
lassign [split $worst ,] wi wj
set wx0 [expr {$wi * $square}]
set wy0 [expr {$wj * $square}]
puts [format "squares of %.0f um with faults: %d; the worst holds %d, x %.1f to %.1f um, y %.1f to %.1f um" \
        $square [dict size $by_square] [dict get $by_square $worst] $wx0 [expr {$wx0 + $square}] \
        $wy0 [expr {$wy0 + $square}]]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_square] {
  lassign [split $key ,] i j
  puts [format "  %3d at x %5.1f y %5.1f" $count [expr {$i * $square}] [expr {$j * $square}]]
}

# NETS
proc um {value} { return [expr {$value / double($::dbu)}] }
puts "nets named most often:"
foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_net] 0 23] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
  if {$net eq "NULL"} { error "fault_area: net $name is not in the database" }
  if {[$net isSpecial]} {
    puts [format "  %3d %s (supply)" $count $name]
    continue
  }
  set driver "port"
  set sinks 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [um [$box xMin]]
    lappend ys [um [$box yMin]]
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set driver "[$inst getName] [[$inst getMaster] getName] at [format {%.1f %.1f} [um [$box xMin]] [um [$box yMin]]]"
    } else {
      incr sinks
    }
  }
  puts [format "  %3d %s: %d sinks, from %s, span x %.1f to %.1f, y %.1f to %.1f" $count $name $sinks \
          $driver [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
          [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

# CELLS
# Cell area and pins of each square in the worst square's row band, with macros, fill, taps
# and decaps left out.
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {FILL|TAP|DECAP} [$master getName]]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y < $wy0 || $y >= $wy0 + $square} continue
  set i [expr {int($x / $square)}]
  dict incr area_of $i [expr {[$box getDX] * [$box getDY]}]
  dict incr pins_of $i [llength [$inst getITerms]]
  if {$i == $wi} { dict incr masters [$master getName] }
}
set shares {}
set pin_counts {}
dict for {i area} $area_of {
  lappend shares [expr {100.0 * $area / ($square * $square * $dbu * $dbu)}]
  lappend pin_counts [dict get $pins_of $i]
}
set median_share [lindex [lsort -real $shares] [expr {[llength $shares] / 2}]]
set median_pins [lindex [lsort -integer $pin_counts] [expr {[llength $pin_counts] / 2}]]
set worst_share [expr {[dict exists $area_of $wi] ? 100.0 * [dict get $area_of $wi] / ($square * $square * $dbu * $dbu) : 0}]
set worst_pins [expr {[dict exists $pins_of $wi] ? [dict get $pins_of $wi] : 0}]
puts [format "worst square: cells %.0f%% of the area, %d pins; median square of its rows: %.0f%%, %d pins" \
        $worst_share $worst_pins $median_share $median_pins]
puts "cells of the worst square by master:"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts [format "  %4d %s" $count $name]
}

# MACRO EDGES
# The nearest macro edge to the worst square, to tell a pin-edge fault from one in the strip.
set nearest ""
set distance 1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[um [$box yMax]] < $wy0 || [um [$box yMin]] > $wy0 + $square} continue
  foreach edge [list [um [$box xMin]] [um [$box xMax]]] {
    set d [expr {min(abs($edge - $wx0), abs($edge - $wx0 - $square))}]
    if {$d < $distance} {
      set distance $d
      set nearest "[$inst getName] edge at x [format %.2f $edge]"
    }
  }
}
puts [format "nearest macro edge: %s, %.2f um from the square" $nearest $distance]
