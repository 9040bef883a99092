# Probe: how densely the centre strip's cell pins lie, in squares of 6 um, for one or more
# placed or routed databases, to tell whether routing faults lie where the pins are densest
# (runs, f8_fault_area.txt). Squares start at the keep-out of column A's pin edge; a cell
# counts in the square of its centre, and supply pins are left out. It changes nothing.
#
#   PROBE_DBS="build/flow/3_1_global_place.odb /tmp/spread.odb" \
#     openroad -threads 1 -no_init -exit -no_splash scripts/probes/strip_pins.tcl
if {![info exists ::env(PROBE_DBS)] || [llength $::env(PROBE_DBS)] == 0} {
  error "strip_pins: PROBE_DBS is not set"
}
set square 6.0
set keep_out 4.32

foreach path $::env(PROBE_DBS) {
  if {![file exists $path]} { error "strip_pins: $path does not exist" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set west -1e9
  set east 1e9
  foreach inst [$block getInsts] {
    if {![string match fakeram7_64x256 [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $middle} {
      set west [expr {max($west, [$box xMax] / double($dbu) + $keep_out)}]
    } else {
      set east [expr {min($east, [$box xMin] / double($dbu) - $keep_out)}]
    }
  }
  if {$west < 0 || $east > 1e8} { error "strip_pins: no macro column found in $path" }
  set pins [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {FILL|TAP|DECAP} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x < $west || $x >= $east} continue
    incr cells
    set key "[expr {int(($x - $west) / $square)}],[expr {int($y / $square)}]"
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      incr count
    }
    dict incr pins $key $count
  }
  set columns [expr {int(($east - $west) / $square)}]
  set counts [lsort -integer -decreasing [dict values $pins]]
  set n [llength $counts]
  set edge {}
  set inner {}
  dict for {key count} $pins {
    lassign [split $key ,] i j
    if {$i == 0 || $i >= $columns - 1} { lappend edge $count } else { lappend inner $count }
  }
  set worst [lindex [lsort -stride 2 -index 1 -integer -decreasing $pins] 0]
  lassign [split $worst ,] wi wj
  proc mean {values} { expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0} }
  puts [format "%s: strip x %.2f to %.2f um, %d cells in %d squares" $path $west $east $cells $n]
  puts [format "  pins per square: most %d (x %.1f, y %.1f), 1%% %d, 5%% %d, median %d" \
          [lindex $counts 0] [expr {$west + $wi * $square}] [expr {$wj * $square}] \
          [lindex $counts [expr {$n / 100}]] [lindex $counts [expr {$n / 20}]] \
          [lindex $counts [expr {$n / 2}]]]
  puts [format "  mean pins per square: beside the pin edges %.0f, inside the strip %.0f" \
          [mean $edge] [mean $inner]]
  odb::dbDatabase_destroy $db
}
