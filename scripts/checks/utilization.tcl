# Usage: CHECK_FLOORPLAN_DB=2_1_floorplan.odb CHECK_DB=final.odb CHECK_SETTINGS=flow/settings.tcl openroad -exit scripts/checks/utilization.tcl
proc fail {detail} {
  puts "FAIL utilization: $detail"
  exit 1
}

foreach name {CHECK_FLOORPLAN_DB CHECK_DB CHECK_SETTINGS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "[expr {[info exists ::env($name)] ? $::env($name) : $name}] does not exist"
  }
}
source $::env(CHECK_SETTINGS)
if {![info exists core_utilization]} {
  fail "$::env(CHECK_SETTINGS) does not set core_utilization"
}

# Cells and macros over the core; fill and decap are left out, taps count.
proc measure {path} {
  set db [odb::read_db [odb::dbDatabase_create] $path]
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set result [list $cells $macros $core_area $outline [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  odb::dbDatabase_destroy $db
  return $result
}

lassign [measure $::env(CHECK_FLOORPLAN_DB)] start_cells start_macros core_area start_outline
lassign [measure $::env(CHECK_DB)] cells macros final_core_area outline core_width core_height
set start [expr {($start_cells + $start_macros) / $core_area}]
set final [expr {($cells + $macros) / $final_core_area}]

set faults {}
if {abs($start - $core_utilization) > 0.01} {
  lappend faults [format "%.1f%% at the floorplan against %.0f%% within 1 point" [expr {100 * $start}] [expr {100 * $core_utilization}]]
}
if {$outline ne $start_outline} {
  lappend faults "the final outline differs from the floorplan's"
}
set detail [format "core %.3f x %.3f um; %.1f%% at the floorplan (target %.0f%%), %.1f%% placed in the final database (cells %.0f um2, macros %.0f um2)" \
  $core_width $core_height [expr {100 * $start}] [expr {100 * $core_utilization}] [expr {100 * $final}] $cells $macros]
if {[llength $faults] > 0} {
  fail "$detail: [join $faults {; }]"
}
puts "PASS utilization: $detail"
