# Usage: CHECK_DB=final.odb CHECK_NOTES=doc/integration.rst openroad -exit scripts/checks/m7_straps.tcl
proc fail {detail} {
  puts "FAIL m7_straps: $detail"
  exit 1
}

foreach name {CHECK_DB CHECK_NOTES} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "[expr {[info exists ::env($name)] ? $::env($name) : $name}] does not exist"
  }
}

# PUBLISHED GRID
# The rule is read from the Supply section of the integration notes,
# because the top level builds its own grid and bump landings from that text.
set handle [open $::env(CHECK_NOTES)]
set notes [regsub -all {\s+} [read $handle] " "]
close $handle
set number {([0-9]+(?:\.[0-9]+)?)}
set rules [list \
  track "M7 tracks lie at x = $number \\+ ${number}n um" \
  vdd "VDD bundle is centred on the M7 track nearest x = $number \\+ ${number}k um" \
  vss "VSS bundle on the track nearest x = $number \\+ ${number}k um" \
  bundle "Each bundle has (\\w+) straps of $number um at a $number um pitch" \
  bumps "Bumps sit at \\($number \\+ ${number}i, $number \\+ ${number}j\\) um for VDD and\
         \\($number \\+ ${number}i, $number \\+ ${number}j\\) um for VSS" \
  sites "On the frozen outline there are (\[0-9\]+) VDD and (\[0-9\]+) VSS landing sites"]
foreach {name pattern} $rules {
  set match [regexp -inline $pattern $notes]
  if {[llength $match] == 0} { fail "$::env(CHECK_NOTES) has no published rule matching \"$pattern\"" }
  dict set published $name [lrange $match 1 end]
}
lassign [dict get $published track] track_offset track_pitch
lassign [dict get $published vdd] vdd_offset vdd_pitch
lassign [dict get $published vss] vss_offset vss_pitch
lassign [dict get $published bundle] bundle_straps strap_width strap_pitch
lassign [dict get $published bumps] vdd_bump_x vdd_bump_pitch_x vdd_bump_y vdd_bump_pitch_y \
  vss_bump_x vss_bump_pitch_x vss_bump_y vss_bump_pitch_y
lassign [dict get $published sites] vdd_sites vss_sites
if {$vdd_bump_x != $vdd_offset || $vdd_bump_pitch_x != $vdd_pitch || $vss_bump_x != $vss_offset || $vss_bump_pitch_x != $vss_pitch} {
  fail "the bump columns in $::env(CHECK_NOTES) are not the bundle sites"
}
set words {zero one two three four five six seven eight nine ten eleven twelve thirteen fourteen fifteen
           sixteen seventeen eighteen nineteen twenty}
if {[lsearch -exact $words $bundle_straps] >= 0} {
  set bundle_straps [lsearch -exact $words $bundle_straps]
} elseif {![string is integer -strict $bundle_straps]} {
  fail "unread strap count \"$bundle_straps\" in $::env(CHECK_NOTES)"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set core_left [expr {double([$core xMin] - $origin_x) / $dbu}]
set core_right [expr {double([$core xMax] - $origin_x) / $dbu}]
set core_bottom [expr {double([$core yMin] - $origin_y) / $dbu}]
set core_top [expr {double([$core yMax] - $origin_y) / $dbu}]

# EXPECTED STRAPS AND LANDING SITES
# A bundle is expected where it lies wholly inside the core, and a landing
# site where its bundle is drawn and its row lies inside the core.
set span [expr {($bundle_straps - 1) * $strap_pitch}]
set straps [dict create]
set sites [dict create VDD 0 VSS 0]
foreach net {VDD VSS} offset [list $vdd_offset $vss_offset] pitch [list $vdd_pitch $vss_pitch] \
    bump_y [list $vdd_bump_y $vss_bump_y] row_pitch [list $vdd_bump_pitch_y $vss_bump_pitch_y] {
  for {set site $offset} {$site <= $core_right} {set site [expr {$site + $pitch}]} {
    set centre [expr {$track_offset + round(($site - $track_offset) / $track_pitch) * $track_pitch}]
    set first [expr {$centre - $span / 2}]
    if {$first - $strap_width / 2 < $core_left || $first + $span + $strap_width / 2 > $core_right} continue
    for {set strap 0} {$strap < $bundle_straps} {incr strap} {
      dict set straps [expr {round(($first + $strap * $strap_pitch) * $dbu)}] $net
    }
    for {set row $bump_y} {$row <= $core_top} {set row [expr {$row + $row_pitch}]} {
      if {$row >= $core_bottom} { dict incr sites $net }
    }
  }
}
if {[dict size $straps] == 0} {
  fail "the published grid puts no bundle inside the core"
}

set faults [dict create]
foreach net {VDD VSS} count [list $vdd_sites $vss_sites] {
  if {[dict get $sites $net] != $count} {
    dict lappend faults sites "$count $net sites published, [dict get $sites $net] on this outline"
  }
}

# M7 SHAPES
# The kit allows no M7 wider than 0.640 um, so every M7 shape of every net
# is measured, via enclosures and pins included. A supply shape on M7 must
# be a full-height strap of the published grid, so a pad of any size fails.
set max_width 0.640
set widest [expr {round($max_width * $dbu)}]
set m7 [[ord::get_db_tech] findLayer M7]
if {$m7 eq "NULL"} { fail "the technology has no M7" }

# Via shapes are cached by definition, because thousands of vias share each one.
proc via_m7_boxes {via via_x via_y} {
  global m7 via_cache
  if {![info exists via_cache($via)]} {
    set via_cache($via) {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $m7} { lappend via_cache($via) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  lmap rect $via_cache($via) {
    lassign $rect x_min y_min x_max y_max
    list [expr {$via_x + $x_min}] [expr {$via_y + $y_min}] [expr {$via_x + $x_max}] [expr {$via_y + $y_max}]
  }
}

proc place {net x_min y_min x_max y_max} {
  global dbu origin_x origin_y
  format "%s at (%.3f, %.3f), %.3f x %.3f um" $net \
    [expr {double($x_min + $x_max - 2 * $origin_x) / 2 / $dbu}] [expr {double($y_min + $y_max - 2 * $origin_y) / 2 / $dbu}] \
    [expr {double($x_max - $x_min) / $dbu}] [expr {double($y_max - $y_min) / $dbu}]
}

proc measure {net rect} {
  global faults shapes widest
  lassign $rect x_min y_min x_max y_max
  incr shapes
  if {min($x_max - $x_min, $y_max - $y_min) > $widest} {
    dict lappend faults wide [place $net $x_min $y_min $x_max $y_max]
  }
}

set width [expr {round($strap_width * $dbu)}]
set found_straps [dict create]
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walk [odb::dbWirePathItr]
foreach net [$block getNets] {
  set name [$net getName]
  set supply [expr {[$net getSigType] in {POWER GROUND}}]

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        foreach rect [via_m7_boxes $via {*}[$box getViaXY]] { measure $name $rect }
        continue
      }
      if {[$box getTechLayer] ne $m7} continue
      measure $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {!$supply} continue
      set where [place $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set x [expr {([$box xMin] + [$box xMax]) / 2 - $origin_x}]
      if {[$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} {
        dict lappend faults pad $where
      } elseif {[$box getDX] != $width} {
        dict lappend faults size $where
      } elseif {![dict exists $straps $x]} {
        dict lappend faults grid $where
      } elseif {[dict get $straps $x] ne $name} {
        dict lappend faults rail "$where, published as [dict get $straps $x]"
      } else {
        dict set found_straps $x $name
      }
    }
  }

  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7} { measure $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getVia] ne "NULL" ? [$shape getVia] : [$shape getTechVia]}]
        foreach rect [via_m7_boxes $via {*}[$shape getViaXY]] { measure $name $rect }
      } elseif {[$shape getTechLayer] eq $m7} {
        measure $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

dict for {x net} $straps {
  if {![dict exists $found_straps $x]} {
    dict lappend faults missing [format "%s at x = %.3f" $net [expr {double($x) / $dbu}]]
  }
}

# VERDICT
set detail [format "%d M7 straps against %d published, %d VDD and %d VSS landing sites, %d M7 shapes measured" \
  [dict size $found_straps] [dict size $straps] [dict get $sites VDD] [dict get $sites VSS] $shapes]
append detail [format " (bundles of %d at %.3f um, VDD from %.1f um every %.1f um, VSS from %.1f um every %.1f um)" \
  $bundle_straps $strap_pitch $vdd_offset $vdd_pitch $vss_offset $vss_pitch]
set labels [dict create \
  wide [format "M7 shapes wider than %.3f um" $max_width] \
  pad "M7 supply shapes that are not full-height straps" \
  size [format "straps not %.3f um wide" $strap_width] \
  grid "straps off the published grid" \
  rail "straps on the other rail" \
  missing "published straps missing" \
  sites "landing-site counts unlike the notes"]
if {[dict size $faults] > 0} {
  set summary {}
  dict for {kind list} $faults {
    lappend summary "[llength $list] [dict get $labels $kind] (first: [lindex $list 0])"
  }
  fail "$detail: [join $summary {; }]"
}
puts "PASS m7_straps: $detail"
