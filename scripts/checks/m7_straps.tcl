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
# because the top level builds its own grid from that text.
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
         \\($number \\+ ${number}i, $number \\+ ${number}j\\) um for VSS, each over a solid $number um"]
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
  vss_bump_x vss_bump_pitch_x vss_bump_y vss_bump_pitch_y pad_size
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

# EXPECTED STRAPS AND PADS
# Bundles and pads are expected where they lie wholly inside the core. A pad
# is centred on its bundle's track, not on the bump's x.
set span [expr {($bundle_straps - 1) * $strap_pitch}]
set half_pad [expr {$pad_size / 2}]
set straps [dict create]
set pads [dict create]
foreach net {VDD VSS} offset [list $vdd_offset $vss_offset] pitch [list $vdd_pitch $vss_pitch] \
    bump_y [list $vdd_bump_y $vss_bump_y] row_pitch [list $vdd_bump_pitch_y $vss_bump_pitch_y] {
  for {set site $offset} {$site <= $core_right} {set site [expr {$site + $pitch}]} {
    set centre [expr {$track_offset + round(($site - $track_offset) / $track_pitch) * $track_pitch}]
    set first [expr {$centre - $span / 2}]
    if {$first - $strap_width / 2 < $core_left || $first + $span + $strap_width / 2 > $core_right} continue
    for {set strap 0} {$strap < $bundle_straps} {incr strap} {
      dict set straps [expr {round(($first + $strap * $strap_pitch) * $dbu)}] $net
    }
    if {$centre - $half_pad < $core_left || $centre + $half_pad > $core_right} continue
    for {set row $bump_y} {$row + $half_pad <= $core_top} {set row [expr {$row + $row_pitch}]} {
      if {$row - $half_pad >= $core_bottom} {
        dict set pads [list [expr {round($centre * $dbu)}] [expr {round($row * $dbu)}]] $net
      }
    }
  }
}
if {[dict size $straps] == 0} {
  fail "the published grid puts no bundle inside the core"
}

# STRAPS AND PADS IN THE DATABASE
# A strap spans the core from bottom to top. Every other M7 supply shape
# must be a published pad.
set width [expr {round($strap_width * $dbu)}]
set pad_width [expr {round($pad_size * $dbu)}]
set found_straps [dict create]
set found_pads [dict create]
set faults {}
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} { fail "no net $net" }
  foreach swire [$db_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2 - $origin_x}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 - $origin_y}]
      set where [format "x = %.3f" [expr {double($x) / $dbu}]]
      if {[$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
        dict set found_straps $x $net
        if {[$box getDX] != $width} {
          lappend faults [format "%s strap at %s is %.3f um wide" $net $where [expr {double([$box getDX]) / $dbu}]]
        } elseif {![dict exists $straps $x]} {
          lappend faults "$net strap at $where is off the published grid"
        } elseif {[dict get $straps $x] ne $net} {
          lappend faults "strap at $where is $net, published as [dict get $straps $x]"
        }
      } elseif {[$box getDX] == $pad_width && [$box getDY] == $pad_width && [dict exists $pads [list $x $y]] &&
                [dict get $pads [list $x $y]] eq $net} {
        dict set found_pads [list $x $y] $net
      } else {
        lappend faults [format "%s M7 shape at %s, y = %.3f (%.3f x %.3f um) is neither a strap nor a published pad" \
          $net $where [expr {double($y) / $dbu}] [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
      }
    }
  }
}
dict for {x net} $straps {
  if {![dict exists $found_straps $x]} {
    lappend faults [format "no %s strap at x = %.3f" $net [expr {double($x) / $dbu}]]
  }
}
dict for {site net} $pads {
  if {![dict exists $found_pads $site]} {
    lappend faults [format "no %s pad at (%.3f, %.3f)" $net {*}[lmap value $site {expr {double($value) / $dbu}}]]
  }
}

set detail [format "%d M7 straps against %d published and %d pads against %d" \
  [dict size $found_straps] [dict size $straps] [dict size $found_pads] [dict size $pads]]
append detail [format " (bundles of %d at %.3f um, VDD from %.1f um every %.1f um, VSS from %.1f um every %.1f um)" \
  $bundle_straps $strap_pitch $vdd_offset $vdd_pitch $vss_offset $vss_pitch]
if {[llength $faults] > 0} {
  fail "$detail: [llength $faults] faults, [join [lrange $faults 0 5] {; }]"
}
puts "PASS m7_straps: $detail"
