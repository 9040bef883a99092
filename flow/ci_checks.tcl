source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_build/reports
set mode $::env(CHECK_MODE)

# CONSTRAINTS
# Names that match nothing were reported while the SDC was read, in the log.
tee -file $reports/ci_${mode}_check_setup.rpt {check_setup -verbose}
tee -file $reports/ci_${mode}_unconstrained.rpt {check_setup -verbose -unconstrained_endpoints}
if {$mode ne "func"} {
  exit 0
}

# MACRO PLACEMENT
# Inside the core, on the placement grid, fixed, clear of each other.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_report [open $reports/ci_macros.rpt w]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 && ([$box xMax] - [$core xMin]) % $site_width != 0} {
    lappend faults "off the site grid"
  }
  if {[$box yMin] % round(0.048 * $dbu) != 0} {
    lappend faults "pins off the M4 tracks"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  puts $macro_report "[expr {[llength $faults] == 0 ? "legal" : "illegal"}] [$inst getName] [$inst getOrient] [join $faults {, }]"
}
close $macro_report

# SUPPLY
# The grid itself, then every supply pin of every instance on its net.
foreach net {VDD VSS} {
  tee -file $reports/ci_grid_$net.rpt [list check_power_grid -net $net -floorplanning]
}
set supply_report [open $reports/ci_supply.rpt w]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      puts $supply_report "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
puts $supply_report "supply pins unconnected: $open_pins"
close $supply_report
