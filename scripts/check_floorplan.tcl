set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc required_file {name} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL setup: $name names no file"
    exit 1
  }
  return $::env($name)
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set settings [required_file CHECK_SETTINGS]
set database [required_file CHECK_DB]
set scope [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : ""}]
if {$scope ni {floorplan placed}} {
  puts "FAIL setup: CHECK_SCOPE must be floorplan or placed"
  exit 1
}
source $settings
read_db $database
# A bad case edits the database here, before it is checked.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# ROUTING LAYERS
set stack {M1 M2 M3 M4 M5 M6 M7}
result settings:max_routing_layer [expr {$max_routing_layer eq "M7"}] "max_routing_layer $max_routing_layer"
result settings:min_routing_layer [expr {$min_routing_layer eq "M2"}] "min_routing_layer $min_routing_layer"
result settings:clock_layers [expr {[lsearch $stack $min_clock_routing_layer] >= 1}] \
  "clock layers $min_clock_routing_layer to $max_routing_layer"
result settings:pin_layers [expr {$pin_layer_west_east in $stack && $pin_layer_south in $stack}] \
  "pins on $pin_layer_west_east and $pin_layer_south"

set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
result layers:technology [expr {$routing eq $stack}] "routing layers $routing"
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] ni $stack} { lappend above "[$net getName] [$layer getName]" }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $stack} { lappend above "[$bterm getName] pin" }
    }
  }
}
result layers:shapes [expr {[llength $above] == 0}] "[llength $above] supply or pin shapes above M7 [lrange $above 0 4]"

# UTILIZATION AND OUTLINE
if {$scope eq "floorplan"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
  result settings:utilization [expr {$core_utilization == 0.48 && $core_aspect_ratio == 1.5}] \
    "core_utilization $core_utilization, core_aspect_ratio $core_aspect_ratio"
  result floorplan:utilization [expr {abs($utilization - 0.48) <= 0.01}] \
    [format "%.2f%% of the core (cells, taps and macros), 48%% within 1 point" [expr {100 * $utilization}]]
  set aspect [expr {double([$core dy]) / [$core dx]}]
  result floorplan:outline [expr {abs($aspect - 1.5) <= 0.015 && [$die dy] > [$die dx]}] \
    [format "core %.2f x %.2f um, height over width %.3f, 1.5 with the long edge west" \
      [microns [$core dx]] [microns [$core dy]] $aspect]
}

# MACROS
set pattern {^g_bank\\?\[([0-3])\\?\][./]u_bank[./]u_(data_low|data_high|meta)[./]u_macro$}
set macros [dict create]
set strays {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp $pattern [$inst getName] -> bank role]} {
    dict set macros $bank $role $inst
  } else {
    lappend strays [$inst getName]
  }
}
set found [llength [concat {*}[lmap bank [dict keys $macros] {dict values [dict get $macros $bank]}]]]
result macros:found [expr {$found == 12 && [llength $strays] == 0}] "$found bank macros, other blocks: $strays"

set orientation_faults {}
set level_faults {}
set side_faults {}
set halo_faults {}
set column_a_right -1e9
set column_b_left 1e9
dict for {bank roles} $macros {
  dict for {role inst} $roles {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {$role eq "data_low" && $orient ne "MY"} { lappend orientation_faults "[$inst getName] $orient, column A is MY" }
    if {$role eq "data_high" && $orient ne "R0"} { lappend orientation_faults "[$inst getName] $orient, column B is R0" }
    if {$role eq "meta"} {
      set wanted [expr {$bank % 2 == 0 ? "MY" : "R0"}]
      if {$orient ne $wanted} { lappend orientation_faults "[$inst getName] $orient, its column is $wanted" }
      if {$master ne "fakeram7_64x28"} { lappend orientation_faults "[$inst getName] is $master" }
    } elseif {$master ne "fakeram7_64x256"} {
      lappend orientation_faults "[$inst getName] is $master"
    }
    if {$role eq "data_low" || ($role eq "meta" && $bank % 2 == 0)} {
      set column_a_right [expr {max($column_a_right, [$box xMax])}]
    } else {
      set column_b_left [expr {min($column_b_left, [$box xMin])}]
    }
    # Every signal pin must sit on the edge that faces the centre strip.
    set facing [expr {$role eq "data_low" || ($role eq "meta" && $bank % 2 == 0) ? "east" : "west"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$iterm getBBox]
      set edge [expr {[$pin xMax] >= [$box xMax] - 50 ? "east" : ([$pin xMin] <= [$box xMin] + 50 ? "west" : "inside")}]
      if {$edge ne $facing} {
        lappend side_faults "[$inst getName] pin [[$iterm getMTerm] getName] on the $edge side"
        break
      }
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [microns [$halo xMin]] < 2.0 || [microns [$halo yMin]] < 2.0 ||
        [microns [$halo xMax]] < 2.0 || [microns [$halo yMax]] < 2.0} {
      lappend halo_faults [$inst getName]
    }
  }
  set low [dict get $roles data_low]
  set high [dict get $roles data_high]
  if {[[$low getBBox] yMin] != [[$high getBBox] yMin]} {
    lappend level_faults "bank $bank at [microns [[$low getBBox] yMin]] and [microns [[$high getBBox] yMin]] um"
  }
}
result macros:orientation [expr {[llength $orientation_faults] == 0}] \
  "column A MY, column B R0, 64x28 in its column's orientation: [join $orientation_faults {; }]"
result macros:pins_face_strip [expr {[llength $side_faults] == 0}] "macro pins face the centre strip: [join $side_faults {; }]"
result macros:level [expr {[llength $level_faults] == 0}] "partners on one level: [join $level_faults {; }]"
set strip [microns [expr {$column_b_left - $column_a_right}]]
result macros:centre_strip [expr {$strip >= 35 && $strip <= 45}] [format "centre strip %.2f um between the pin edges" $strip]
# The 64x28 of banks 0 and 1 sit north of every 64x256, those of banks 2 and 3 south.
set data_top -1e12
set data_bottom 1e12
dict for {bank roles} $macros {
  foreach role {data_low data_high} {
    set box [[dict get $roles $role] getBBox]
    set data_top [expr {max($data_top, [$box yMax])}]
    set data_bottom [expr {min($data_bottom, [$box yMin])}]
  }
}
set end_faults {}
dict for {bank roles} $macros {
  set box [[dict get $roles meta] getBBox]
  if {($bank < 2 && [$box yMin] < $data_top) || ($bank >= 2 && [$box yMax] > $data_bottom)} {
    lappend end_faults "bank $bank"
  }
}
result macros:column_ends [expr {[llength $end_faults] == 0}] "64x28 of banks 0 and 1 north, 2 and 3 south: $end_faults"
result macros:halos [expr {[llength $halo_faults] == 0}] "halo of 2 um or more on every side: [lrange $halo_faults 0 4]"

# KEEP-OUTS
set keepout [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set row_faults {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict for {bank roles} $macros {
    dict for {role inst} $roles {
      set box [$inst getBBox]
      if {[$row_box xMin] < [$box xMax] + $keepout && [$row_box xMax] > [$box xMin] - $keepout &&
          [$row_box yMin] < [$box yMax] + $keepout && [$row_box yMax] > [$box yMin] - $keepout} {
        lappend row_faults "[$row getName] within 2 um of [$inst getName]"
      }
    }
  }
}
result keepouts:rows [expr {[llength $row_faults] == 0}] "no row within 2 um of a macro: [lrange $row_faults 0 2]"

# The pin edge, the side that faces the centre strip, keeps 4.3 um clear.
set pin_keepout [expr {round(4.3 * [$block getDbUnitsPerMicron])}]
set pin_faults {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict for {bank roles} $macros {
    dict for {role inst} $roles {
      set box [$inst getBBox]
      if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} continue
      set strip_side [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
      if {($strip_side eq "east" && [$row_box xMin] < [$box xMax] + $pin_keepout && [$row_box xMax] > [$box xMax]) ||
          ($strip_side eq "west" && [$row_box xMax] > [$box xMin] - $pin_keepout && [$row_box xMin] < [$box xMin])} {
        lappend pin_faults "[$row getName] within 4.3 um of the pin edge of [$inst getName]"
      }
    }
  }
}
result keepouts:pin_edges [expr {[llength $pin_faults] == 0}] "no row within 4.3 um of a macro's pin edge: [lrange $pin_faults 0 2]"
set mouths 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMin] >= $column_a_right - 100 && [$box xMax] <= $column_b_left + 100} { incr mouths }
}
result keepouts:strip_mouths [expr {$mouths >= 2}] "$mouths soft blockages across the centre strip"

# PIN SIDES
proc port_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
proc port_y {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set edge_faults {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set wanted [expr {[string match rx_* $name] ? "west" : ([string match drn_* $name] ? "east" : "south")}]
  set edge [port_edge $bterm]
  if {$edge ne $wanted} { lappend edge_faults "$name on the $edge edge, wanted $wanted" }
}
result pins:placed [expr {[llength $unplaced] == 0}] "unplaced ports: [lrange $unplaced 0 4]"
result pins:sides [expr {[llength $edge_faults] == 0}]   "rx_* west, drn_* east, register port, clocks and scan south: [lrange $edge_faults 0 4]"

# Lane i (rx_upd_grad[8i+7:8i]) lies wholly north of lane i + 1, and so do
# accumulators (drn_rsp_data[16i+15:16i]) on the east edge.
proc order_faults {bus width count} {
  set faults {}
  for {set index 0} {$index < $count - 1} {incr index} {
    set lowest 1e12
    for {set bit [expr {$width * $index}]} {$bit < $width * ($index + 1)} {incr bit} {
      set lowest [expr {min($lowest, [port_y "$bus\[$bit\]"])}]
    }
    for {set bit [expr {$width * ($index + 1)}]} {$bit < $width * ($index + 2)} {incr bit} {
      if {[port_y "$bus\[$bit\]"] >= $lowest} {
        lappend faults "$bus\[$bit\] is not south of group $index"
        break
      }
    }
  }
  return $faults
}
set lane_faults [order_faults rx_upd_grad 8 32]
result pins:lane_order [expr {[llength $lane_faults] == 0}] "gradient lanes 0 to 31 north to south: [lrange $lane_faults 0 2]"
set accumulator_faults [order_faults drn_rsp_data 16 32]
result pins:accumulator_order [expr {[llength $accumulator_faults] == 0}] \
  "accumulators 0 to 31 north to south: [lrange $accumulator_faults 0 2]"

# SCAN CHAINS
if {$scope eq "placed"} {
  set scan_cells {}
  set open_inputs 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend scan_cells $inst
    if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open_inputs }
  }
  set allow_unstitched [expr {[info exists ::env(CHECK_ALLOW_UNSTITCHED)] && $::env(CHECK_ALLOW_UNSTITCHED) eq "1"}]
  if {[llength $scan_cells] == 0 || $open_inputs > 0} {
    puts "NOTE scan: [llength $scan_cells] scan cells, $open_inputs with an open SI, so the chains are not stitched"
    result scan:stitched $allow_unstitched "chains not checked; CHECK_ALLOW_UNSTITCHED=1 lets an unstitched database pass"
  } else {
    # Follow each chain from scan_in[i] through buffers, inverters and
    # lockup latches, one scan cell at a time, until scan_out[i]. The clock
    # may change along a chain only across a lockup latch.
    proc next_nets {net} {
      set found [list $net]
      set queue [list $net]
      set lockups 0
      while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|DLL)} $master]} continue
          if {[string match DLL* $master]} {
            if {[[$iterm getMTerm] getName] ne "D"} continue
            incr lockups
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
              lappend found [$output getNet]
              lappend queue [$output getNet]
            }
          }
        }
      }
      return [list $found $lockups]
    }
    proc clock_port {inst} {
      set net [[$inst findITerm CLK] getNet]
      for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            foreach pin {CLK A} {
              if {[[$iterm getInst] findITerm $pin] ne "NULL"} { set next [[$iterm getInst] findITerm $pin]; break }
            }
          }
        }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
      }
      return ""
    }
    set on_chain [dict create]
    set chain_faults {}
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      set net [$scan_in getNet]
      set length 0
      set clocks {}
      set clock ""
      set last ""
      while {1} {
        lassign [next_nets $net] reached lockups
        set following {}
        foreach reached_net $reached {
          foreach iterm [$reached_net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
              lappend following [$iterm getInst]
            }
          }
        }
        if {[llength $following] == 0} {
          if {[$scan_out getNet] ni $reached} { lappend chain_faults "chain $chain stops after $length cells" }
          break
        }
        if {[llength $following] > 1} {
          lappend chain_faults "chain $chain forks after $length cells"
          break
        }
        set cell [lindex $following 0]
        if {[dict exists $on_chain [$cell getName]]} {
          lappend chain_faults "chain $chain reaches [$cell getName] twice"
          break
        }
        set cell_clock [clock_port $cell]
        if {$clock ne "" && $cell_clock ne $clock && $lockups == 0} {
          lappend chain_faults "chain $chain goes from $clock to $cell_clock without a lockup latch"
        }
        set clock $cell_clock
        dict set on_chain [$cell getName] $chain
        lappend clocks $clock
        incr length
        set last [$cell getName]
        set net [[$cell findITerm QN] getNet]
      }
      if {[string match {*.stage_first$*} $last]} { lappend chain_faults "chain $chain ends on a first stage" }
      lappend lengths "$chain:[join [lsort -unique $clocks] +]:$length"
    }
    result scan:chains [expr {[llength $chain_faults] == 0}] "chains $lengths [join $chain_faults {; }]"
    result scan:coverage [expr {[dict size $on_chain] == [llength $scan_cells]}] \
      "[dict size $on_chain] of [llength $scan_cells] scan cells on a chain"
  }
}

puts "[expr {$failures == 0 ? "CHECK PASS" : "CHECK FAIL"}]: $failures failed"
exit [expr {$failures == 0 ? 0 : 1}]
