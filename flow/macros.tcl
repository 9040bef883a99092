source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACROS BY QUERY
# Names from flat synthesis keep their brackets escaped (g_bank\[0\].u_bank...).
set pattern {^g_bank\\?\[([0-3])\\?\][./]u_bank[./]u_(data_low|data_high|meta)[./]u_macro$}
set expected_master [dict create data_low fakeram7_64x256 data_high fakeram7_64x256 meta fakeram7_64x28]
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {![regexp $pattern $name -> bank role]} {
    utl::error FLW 101 "Block $name ([$master getName]) is not a bank macro."
  }
  if {[$master getName] ne [dict get $expected_master $role]} {
    utl::error FLW 102 "$name is a [$master getName], expected [dict get $expected_master $role]."
  }
  dict set macros $bank $role $inst
}
foreach bank {0 1 2 3} {
  foreach role {data_low data_high meta} {
    if {![dict exists $macros $bank $role]} {
      utl::error FLW 103 "No $role macro found for bank $bank."
    }
  }
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# COLUMNS
# West to east: west band, column A (mirrored, pins east), centre strip,
# column B (pins west), east band. The strip's buses run north to south, and
# at 30 um it left 264 routing faults after 15 rounds against 28 at 38 um.
set east_band 12.0
set centre_strip 38.0
lassign [size_of [dict get $macros 0 data_low]] data_width data_height
lassign [size_of [dict get $macros 0 meta]] meta_width meta_height
set column_b_left [snap [expr {$core_right - $east_band - $data_width}] 0.432]
set column_a_right [snap [expr {$column_b_left - $centre_strip}] 0.432]
set column_a_left [expr {$column_a_right - $data_width}]
set west_band [expr {$column_a_left - $core_left}]
puts [format "west band %.2f um, column A %.2f to %.2f, centre strip %.2f to %.2f, column B %.2f to %.2f, east band %.2f um" \
  $west_band $column_a_left $column_a_right $column_a_right $column_b_left \
  $column_b_left [expr {$column_b_left + $data_width}] [expr {$core_right - $column_b_left - $data_width}]]

# STACK
# Metadata macro, four data levels (bank 0 north), metadata macro, each
# pair of neighbours exactly two halos apart so that no row is left between
# them. Both heights and the gap are multiples of the 0.048 um M4 pitch, so
# every macro pin stays on an M4 track once the bottom is on the grid.
set halo 2.16
set gap [expr {2 * $halo}]
set stack_height [expr {4 * $data_height + 2 * $meta_height + 5 * $gap}]
set south_meta_y [snap [expr {$core_bottom + ($core_top - $core_bottom - $stack_height) / 2}] 2.16]
set level_y [list]
for {set level 3} {$level >= 0} {incr level -1} {
  set level_y [linsert $level_y 0 [expr {$south_meta_y + $meta_height + $gap + (3 - $level) * ($data_height + $gap)}]]
}
set north_meta_y [expr {[lindex $level_y 0] + $data_height + $gap}]

proc place_bank_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# The 64x256 pair of a bank sits on one level, so its partners are level.
foreach bank {0 1 2 3} {
  set y [lindex $level_y $bank]
  place_bank_macro [dict get $macros $bank data_low] $column_a_left $y MY
  place_bank_macro [dict get $macros $bank data_high] $column_b_left $y R0
}

# Even banks keep their 64x28 in column A and odd banks in column B, banks
# 0 and 1 at the north end; each keeps its column's orientation, so its pins
# face the centre strip, and is never turned by 90 degrees.
foreach bank {0 1 2 3} {
  set y [expr {$bank < 2 ? $north_meta_y : $south_meta_y}]
  if {$bank % 2 == 0} {
    place_bank_macro [dict get $macros $bank meta] [expr {$column_a_right - $meta_width}] $y MY
  } else {
    place_bank_macro [dict get $macros $bank meta] $column_b_left $y R0
  }
}

# HALOS
set halo_dbu [expr {round($halo * $dbu)}]
foreach bank {0 1 2 3} {
  foreach role {data_low data_high meta} {
    set inst [dict get $macros $bank $role]
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# PIN-SIDE KEEP-OUT
# The M4 pin edge of a 64x256 carries about 520 pins in 46.8 um, and with
# cells up to the halo the router left 28 faults there after 15 rounds. On
# the side that faces the centre strip the rows are cut back to twice the
# halo, and a hard blockage keeps the placer out of the gap.
set pin_keepout 4.32
set keepouts {}
foreach bank {0 1 2 3} {
  foreach role {data_low data_high meta} {
    set box [[dict get $macros $bank $role] getBBox]
    set bottom [expr {[$box yMin] - $halo_dbu}]
    set top [expr {[$box yMax] + $halo_dbu}]
    if {[$box xMax] <= round($column_a_right * $dbu)} {
      set left [$box xMax]
      set right [expr {[$box xMax] + round($pin_keepout * $dbu)}]
    } else {
      set left [expr {[$box xMin] - round($pin_keepout * $dbu)}]
      set right [$box xMin]
    }
    odb::dbBlockage_create $block $left $bottom $right $top
    lappend keepouts [list $left $bottom $right $top]
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [$box xMin]
  set row_right [$box xMax]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || $row_right <= $left || $row_left >= $right} continue
    if {$left <= $row_left} { set row_left $right }
    if {$right >= $row_right} { set row_right $left }
  }
  if {$row_left == [$box xMin] && $row_right == [$box xMax]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set first [expr {[$box xMin] + (($row_left - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set sites [expr {($row_right - $first) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $first $y $orient HORIZONTAL $sites $site_width
  }
}

# CENTRE STRIP MOUTHS
# Soft blockages between the 64x28 pairs keep global placement from packing
# the strip's ends, where its buses and the south entries turn in.
foreach y [list $north_meta_y $south_meta_y] {
  set mouth [odb::dbBlockage_create $block \
    [expr {round($column_a_right * $dbu)}] [expr {round(($y - $halo) * $dbu)}] \
    [expr {round($column_b_left * $dbu)}] [expr {round(($y + $meta_height + $halo) * $dbu)}]]
  $mouth setSoft
}

foreach bank {0 1 2 3} {
  foreach role {data_low data_high meta} {
    set inst [dict get $macros $bank $role]
    set box [$inst getBBox]
    puts [format "bank %d %-9s %-24s %-5s (%.3f, %.3f) to (%.3f, %.3f)" $bank $role [$inst getName] \
      [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

write_db $::env(STAGE_OUTPUT)
