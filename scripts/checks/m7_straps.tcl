# Usage: CHECK_DB=final.odb CHECK_GRID=flow/grid.tcl openroad -exit scripts/checks/m7_straps.tcl
proc fail {detail} {
  puts "FAIL m7_straps: $detail"
  exit 1
}

foreach name {CHECK_DB CHECK_GRID} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "[expr {[info exists ::env($name)] ? $::env($name) : $name}] does not exist"
  }
}

# PUBLISHED GRID
# The power stage reads the same file, so the check sees the published
# values and never a copy of them.
source $::env(CHECK_GRID)
foreach name {m7_track_offset m7_track_pitch m7_bundle_pitch m7_vdd_offset m7_vss_offset
              m7_bundle_straps m7_strap_width m7_strap_pitch} {
  if {![info exists $name]} { fail "$::env(CHECK_GRID) does not set $name" }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [$core yMin]
set core_top [$core yMax]

# EXPECTED STRAPS
# A bundle is centred on the M7 track nearest its site and is drawn where
# all of it lies inside the core.
set span [expr {($m7_bundle_straps - 1) * $m7_strap_pitch}]
set expected [dict create]
foreach net {VDD VSS} offset [list $m7_vdd_offset $m7_vss_offset] {
  for {set site $offset} {$site <= $core_right} {set site [expr {$site + $m7_bundle_pitch}]} {
    set centre [expr {$m7_track_offset + round(($site - $m7_track_offset) / $m7_track_pitch) * $m7_track_pitch}]
    set first [expr {$centre - $span / 2}]
    if {$first - $m7_strap_width / 2 < $core_left || $first + $span + $m7_strap_width / 2 > $core_right} continue
    for {set strap 0} {$strap < $m7_bundle_straps} {incr strap} {
      dict set expected [expr {round(($first + $strap * $m7_strap_pitch) * $dbu)}] $net
    }
  }
}
if {[dict size $expected] == 0} {
  fail "the published grid puts no bundle inside the core"
}

# STRAPS IN THE DATABASE
# Only the full-height M7 shapes are straps; the bump pads are squares.
set width [expr {round($m7_strap_width * $dbu)}]
set found [dict create]
set faults {}
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} { fail "no net $net" }
  foreach swire [$db_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {[$box getDY] < ($core_top - $core_bottom) / 2} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box getDX] != $width} {
        lappend faults [format "%s strap at x = %.3f is %.3f um wide" $net [expr {double($centre) / $dbu}] [expr {double([$box getDX]) / $dbu}]]
      } elseif {![dict exists $expected $centre]} {
        lappend faults [format "%s strap at x = %.3f is off the published grid" $net [expr {double($centre) / $dbu}]]
      } elseif {[dict get $expected $centre] ne $net} {
        lappend faults [format "strap at x = %.3f is %s, published as %s" [expr {double($centre) / $dbu}] $net [dict get $expected $centre]]
      }
      dict set found $centre $net
    }
  }
}
dict for {centre net} $expected {
  if {![dict exists $found $centre]} {
    lappend faults [format "no %s strap at x = %.3f" $net [expr {double($centre) / $dbu}]]
  }
}

set detail [format "%d M7 straps found, %d published (bundles of %d at %.3f um, VDD from %.1f um and VSS from %.1f um every %.1f um)" \
  [dict size $found] [dict size $expected] $m7_bundle_straps $m7_strap_pitch $m7_vdd_offset $m7_vss_offset $m7_bundle_pitch]
if {[llength $faults] > 0} {
  fail "$detail: [join [lrange $faults 0 5] {; }]"
}
puts "PASS m7_straps: $detail"
