# Usage: openroad -exit layout_readback.tcl, with VIEW_LEF and VIEW_TECH_LEF
# for the abstract or VIEW_DB for the routed database, and VIEW_STAMP,
# VIEW_OUTLINE, VIEW_PINS, VIEW_STRAPS and VIEW_LAYERS.
set kind [expr {[info exists ::env(VIEW_LEF)] ? "lef" : "db"}]

proc fail {message} {
  puts "FAIL ${::kind}_readback: $message"
  exit 1
}

foreach name [concat [expr {$kind eq "lef" ? {VIEW_LEF VIEW_TECH_LEF} : {VIEW_DB}}] \
                {VIEW_STAMP VIEW_OUTLINE VIEW_PINS VIEW_STRAPS VIEW_LAYERS}] {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set layers $::env(VIEW_LAYERS)

# FRESH SESSION
if {$kind eq "lef"} {
  foreach path [list $::env(VIEW_TECH_LEF) $::env(VIEW_LEF)] {
    if {![file readable $path]} { fail "cannot read $path" }
  }
  set handle [open $::env(VIEW_LEF)]
  set text [read $handle]
  close $handle
  if {[string first $::env(VIEW_STAMP) [lindex [split $text "\n"] 0]] < 0} {
    fail "$::env(VIEW_LEF) does not name $::env(VIEW_STAMP) on its first line"
  }
  set stray {}
  foreach {match layer} [regexp -all -inline {\mLAYER\s+(\S+)\s*;} $text] {
    if {$layer ni $layers && $layer ni $stray} { lappend stray $layer }
  }
  if {[llength $stray] > 0} { fail "$::env(VIEW_LEF) names layers outside $layers: $stray" }
  if {[catch {read_lef -tech $::env(VIEW_TECH_LEF)} error] || [catch {read_lef -library $::env(VIEW_LEF)} error]} {
    fail "read_lef stopped: $error"
  }
  set cell [[ord::get_db] findMaster mahseer_are]
  if {$cell eq "NULL"} { fail "$::env(VIEW_LEF) has no macro mahseer_are" }
  if {[$cell getType] ne "BLOCK"} { fail "mahseer_are is of class [$cell getType], not BLOCK" }
  set x0 0
  set y0 0
  set x1 [$cell getWidth]
  set y1 [$cell getHeight]
  set terms [$cell getMTerms]
} else {
  if {![file readable $::env(VIEW_DB)]} { fail "cannot read $::env(VIEW_DB)" }
  if {[catch {read_db $::env(VIEW_DB)} error]} { fail "read_db stopped: $error" }
  set cell [ord::get_db_block]
  set property [odb::dbStringProperty_find $cell view_run]
  if {$property eq "NULL"} { fail "$::env(VIEW_DB) names no run (no view_run property)" }
  if {[$property getValue] ne $::env(VIEW_STAMP)} {
    fail "$::env(VIEW_DB) names '[$property getValue]', not '$::env(VIEW_STAMP)'"
  }
  set die [$cell getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set terms [$cell getBTerms]
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {($x1 - $x0) / double($units)}]
set height [expr {($y1 - $y0) / double($units)}]

# OUTLINE
lassign $::env(VIEW_OUTLINE) expected_width expected_height
if {abs($width - $expected_width) > 0.0005 || abs($height - $expected_height) > 0.0005} {
  fail [format "outline %.3f x %.3f um, not %s x %s um" $width $height $expected_width $expected_height]
}

# SIGNAL PINS BY EDGE
proc term_boxes {term} {
  set boxes {}
  if {$::kind eq "lef"} {
    foreach pin [$term getMPins] { lappend boxes {*}[$pin getGeometry] }
  } else {
    foreach pin [$term getBPins] { lappend boxes {*}[$pin getBoxes] }
  }
  return $boxes
}

set expected [dict create]
foreach entry $::env(VIEW_PINS) {
  lassign [split $entry :] edge layer count
  dict set expected $edge [list $layer $count]
}
set counts [dict create]
set signal_pins {}
set supply_terms [dict create]
foreach term $terms {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supply_terms $name $term
    continue
  }
  set boxes [term_boxes $term]
  if {[llength $boxes] == 0} { fail "pin $name has no shape" }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set edge [expr {[$box xMin] == $x0 ? "west" : [$box xMax] == $x1 ? "east" :
                    [$box yMin] == $y0 ? "south" : [$box yMax] == $y1 ? "north" : ""}]
    if {$edge eq ""} { fail "pin $name does not reach the outline on $layer" }
    if {![dict exists $expected $edge]} { fail "pin $name is on the $edge edge, which has no pins" }
    if {$layer ne [lindex [dict get $expected $edge] 0]} {
      fail "pin $name is on $layer at the $edge edge, not on [lindex [dict get $expected $edge] 0]"
    }
    lappend signal_pins [list $name $edge $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict incr counts $edge
}
set summary {}
set signal_count 0
dict for {edge entry} $expected {
  lassign $entry layer count
  set found [expr {[dict exists $counts $edge] ? [dict get $counts $edge] : 0}]
  if {$found != $count} { fail "$found pins on the $edge edge, not $count" }
  incr signal_count $found
  lappend summary "$edge $found on $layer"
}

# SUPPLY STRAPS
set straps {}
foreach entry $::env(VIEW_STRAPS) {
  lassign [split $entry :] name layer count
  if {![dict exists $supply_terms $name]} { fail "no supply pin $name" }
  set found 0
  foreach box [term_boxes [dict get $supply_terms $name]] {
    set box_layer [[$box getTechLayer] getName]
    if {$box_layer ne $layer} { fail "supply pin $name has a shape on $box_layer, not only on $layer" }
    if {[$box getDY] > ($y1 - $y0) / 2} { incr found }
  }
  if {$found != $count} { fail "supply pin $name has $found straps on $layer, not $count" }
  lappend straps "$name $found"
}

if {$kind eq "db"} {
  puts [format "PASS db_readback: %s names '%s'; outline %.3f x %.3f um; %d signal pins (%s); %s straps on M7; %d instances" \
    $::env(VIEW_DB) $::env(VIEW_STAMP) $width $height $signal_count [join $summary ", "] [join $straps " and "] \
    [llength [$cell getInsts]]]
  exit 0
}

# OBSTRUCTIONS
set obstructions [dict create]
foreach box [$cell getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[lsort [dict keys $obstructions]] ne [lsort $layers]} {
  fail "obstructions on [lsort [dict keys $obstructions]], not on each of $layers"
}
dict for {layer rects} $obstructions {
  set left [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap rect $rects {lindex $rect 1}]]
  set right [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 2}]]
  set top [tcl::mathfunc::max {*}[lmap rect $rects {lindex $rect 3}]]
  if {$left != $x0 || $bottom != $y0 || $right != $x1 || $top != $y1} {
    fail "the obstructions on $layer do not reach every edge of the outline"
  }
}

# ACCESS FROM THE EDGE
# A pin is reachable when no obstruction of its layer lies on the pin or
# within the layer's spacing beside it, from the outline to the pin's end.
set blocked {}
foreach pin $signal_pins {
  lassign $pin name edge layer px0 py0 px1 py1
  set space [[[ord::get_db_tech] findLayer $layer] getSpacing]
  if {$edge in {west east}} {
    set py0 [expr {$py0 - $space}]
    set py1 [expr {$py1 + $space}]
  } else {
    set px0 [expr {$px0 - $space}]
    set px1 [expr {$px1 + $space}]
  }
  foreach rect [dict get $obstructions $layer] {
    lassign $rect ox0 oy0 ox1 oy1
    if {$ox0 < $px1 && $ox1 > $px0 && $oy0 < $py1 && $oy1 > $py0} {
      lappend blocked $name
      break
    }
  }
}
if {[llength $blocked] > 0} {
  fail "[llength $blocked] signal pins have an obstruction on their access, first [lrange $blocked 0 4]"
}

puts [format "PASS lef_readback: %s names '%s'; SIZE %.3f x %.3f; %d signal pins (%s), each open from its edge; %s straps on M7; obstructions on %s" \
  $::env(VIEW_LEF) $::env(VIEW_STAMP) $width $height $signal_count [join $summary ", "] [join $straps " and "] \
  [join [lsort [dict keys $obstructions]] ", "]]
