# Procedures of the late repair (flow/late_repair.tcl): the clock pins over
# the slew limit, and the cells and nets that the repair changes. The legalization and the list of touched
# nets follow the ECO's repair (flow/eco.tcl), which holds the same steps
# inline.

proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}

# CLOCK TREE
# The net above a clock net: the input net of its driver when that is a
# buffer. The origin of a net is the first net above it that no buffer
# drives (a port's net, or a gate's or an inverter's output), so two nets
# of one origin carry the same clock with the same gating and polarity.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc clock_origin {net} {
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return [$net getName] }
    set net [[$driver findITerm A] getNet]
  }
}

# Register and macro clock pins of the clock nets whose slew exceeds LIMIT
# at any loaded corner, as {iterm slew}.
proc slow_clock_sinks {limit} {
  set sinks {}
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [is_tree_cell [$iterm getInst]]} continue
      set slew [get_property [get_pins [pin_name $iterm]] slew_max]
      if {$slew ne "" && $slew > $limit} {
        puts [format "clock pin %s on %s: %.1f ps" [pin_name $iterm] [$net getName] $slew]
        lappend sinks [list $iterm $slew]
      }
    }
  }
  return $sinks
}

# Each pin moves to the leaf net of its origin whose buffer stands nearest
# to it. A leaf net is driven by a buffer and drives no tree cell but the
# tree builder's dummy loads (clkload*). A pin whose present driver is
# nearer than any such leaf stays, and is reported.
proc move_clock_sinks {sinks} {
  if {[llength $sinks] == 0} { return }
  set leaves {}
  foreach net [clock_nets] {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_tree_cell [$iterm getInst]] && ![string match clkload* [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} continue
    lassign [$driver getLocation] x y
    lappend leaves [list $net [clock_origin $net] $x $y]
  }
  foreach sink $sinks {
    lassign $sink iterm slew
    set net [$iterm getNet]
    set origin [clock_origin $net]
    lassign [$iterm getAvgXY] found sink_x sink_y
    lassign [[clock_driver $net] getLocation] x y
    set best ""
    set best_distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
    foreach leaf $leaves {
      lassign $leaf other other_origin x y
      if {$other_origin ne $origin || [$other getName] eq [$net getName]} continue
      set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "clock pin [pin_name $iterm]: no leaf of its origin $origin nearer than its driver, left on [$net getName]"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "clock pin %s: moved from %s to %s, whose buffer stands %.1f um away" \
      [pin_name $iterm] [$net getName] [$best getName] [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  }
}

# CHANGED CELLS AND NETS
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
}

proc snapshot_cells {} {
  global cells_before
  set cells_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [list [$box xMin] [$box yMin] [$box xMax]]]
  }
}

proc snapshot_pins {} {
  global pins_before
  set pins_before [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Only new and resized cells move in legalization: every unchanged cell is
# LOCKED around it (with every cell free, the ECO's legalization moved 404
# unchanged ones in run F5, see flow/eco.tcl).
proc legalize_changed {} {
  global cells_before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $cells_before $name] location master
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# A net is touched when its pins changed, when one of its cells is new,
# resized or moved, or when it is in EXTRA. The nets of the cells beside
# them are not: every unchanged cell is locked in the legalization, so it
# keeps its pins and its wires, and the router's repair passes rip up a
# kept wire that a new cell's pins or wires crowd. In run F16 the nets of
# the 233 cells beside the 86 changed ones made most of its 540 touched
# nets, and four nets of F15's worst path after its route were touched.
proc touched_nets {extra} {
  global cells_before pins_before
  set block [ord::get_db_block]
  set touched $extra
  set classes [dict create]
  set eco_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
      if {![regexp {^[a-z_]+} $name class]} { set class other }
      dict incr classes "new $class"
      lappend eco_insts $inst
      continue
    }
    lassign [dict get $cells_before $name] location old_master
    if {$old_master ne $master} {
      dict incr classes resized
      lappend eco_insts $inst
    } elseif {$location ne [$inst getLocation]} {
      dict incr classes moved
      lappend eco_insts $inst
    }
  }
  dict for {class count} $classes {
    puts "late repair cells $class: $count"
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach inst $eco_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  set removed 0
  dict for {name entry} $cells_before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  puts "late repair: [llength $eco_insts] new, resized or moved cells and $removed removed ones"
  return $touched
}
