set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_OUTPUT)
set platform_dir $::env(PLATFORM_DIR)
set stamp "run $::env(VIEW_RUN), commit $::env(VIEW_COMMIT)"
set_thread_count $::env(THREADS)
file mkdir $views

# ONE CORNER
# A session with several corners gives every view the slow corner's
# clock-to-output, so each corner has a session of its own.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_64x28.lib

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# NO DRIVING CELL
# write_timing_model would count the clock port's driving cell into every
# arc, 25 ps that a top level then reads as hold margin, so the SDC is read
# with set_driving_cell made a no-op.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# TIMING MODEL
# The model is written before anything else times the design. At TT it
# came out about 9 ps late on every output when the mean-arrival helper,
# which the constraints below call, had run first in the same session.
if {$mode eq "func"} {
  write_timing_model -library_name mahseer_are_$corner -cell_name mahseer_are $views/mahseer_are_$corner.lib
  set handle [open $views/mahseer_are_$corner.lib]
  set text [read $handle]
  close $handle
  set comment "mahseer_are at $corner, $stamp; the SRAM macros have typical views only"
  if {![regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$comment\";" text]} {
    error "no comment attribute in $views/mahseer_are_$corner.lib"
  }
  set handle [open $views/mahseer_are_$corner.lib w]
  puts -nonewline $handle $text
  close $handle
}

# ROUTED DATABASE
if {$mode eq "func" && $corner eq "TT"} {
  set property [odb::dbStringProperty_find $block view_run]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block view_run $stamp
  } else {
    $property setValue $stamp
  }
  write_db $views/mahseer_are.odb
}

# ABSTRACT
# The writer's own obstructions cover the pins on their layer. Each routing
# layer is obstructed over the whole outline instead, less every pin shape
# grown by the layer's spacing, so that signal pins stay open from their
# edge and the M7 straps stay open from above.
proc free_rects {xl yl xh yh keepouts} {
  set xs [list $xl $xh]
  foreach keepout $keepouts {
    lappend xs [lindex $keepout 0] [lindex $keepout 2]
  }
  set xs [lsort -integer -unique $xs]
  set rects {}
  set run_start $xl
  set run_free [list [list $yl $yh]]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    set blocked {}
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$kx0 <= $x0 && $kx1 >= $x1} { lappend blocked [list $ky0 $ky1] }
    }
    set free {}
    set y $yl
    foreach interval [lsort -integer -index 0 $blocked] {
      lassign $interval y0 y1
      if {$y0 > $y} { lappend free [list $y $y0] }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $yh} { lappend free [list $y $yh] }
    if {$free eq $run_free} continue
    if {$x0 > $run_start} {
      foreach interval $run_free { lappend rects [list $run_start [lindex $interval 0] $x0 [lindex $interval 1]] }
    }
    set run_start $x0
    set run_free $free
  }
  foreach interval $run_free { lappend rects [list $run_start [lindex $interval 0] $xh [lindex $interval 1]] }
  return $rects
}

if {$mode eq "func" && $corner eq "TT"} {
  set die [$block getDieArea]
  set keepouts [dict create]
  set straps [dict create]
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set space [$layer getSpacing]
        set rect [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
                       [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
        # The top level's straps continue over the supply straps to the die edges.
        if {$supply && [$box getDY] > [$box getDX]} {
          lset rect 1 [$die yMin]
          lset rect 3 [$die yMax]
        } elseif {$supply} {
          lset rect 0 [$die xMin]
          lset rect 2 [$die xMax]
        }
        set rect [list [expr {max([$die xMin], [lindex $rect 0])}] [expr {max([$die yMin], [lindex $rect 1])}] \
                       [expr {min([$die xMax], [lindex $rect 2])}] [expr {min([$die yMax], [lindex $rect 3])}]]
        if {$supply} {
          dict lappend straps [$layer getName] $rect
        } else {
          dict lappend keepouts [$layer getName] $rect
        }
      }
    }
  }

  # Straps of a bundle whose gap could hold no wire are opened as one, so
  # that no obstruction sliver sits between them.
  foreach name [dict keys $straps] {
    set layer [[ord::get_db_tech] findLayer $name]
    set narrowest [expr {[$layer getWidth] + 2 * [$layer getSpacing]}]
    set merged {}
    foreach rect [lsort -integer -index 0 [dict get $straps $name]] {
      set last [lindex $merged end]
      if {$last ne "" && [lindex $rect 1] == [lindex $last 1] && [lindex $rect 3] == [lindex $last 3]
          && [lindex $rect 0] - [lindex $last 2] < $narrowest} {
        lset merged end 2 [expr {max([lindex $last 2], [lindex $rect 2])}]
      } else {
        lappend merged $rect
      }
    }
    dict lappend keepouts $name {*}$merged
  }

  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set obstructions "  OBS\n"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set layer_keepouts [expr {[dict exists $keepouts $name] ? [dict get $keepouts $name] : {}}]
    append obstructions "    LAYER $name ;\n"
    foreach rect [free_rects [$die xMin] [$die yMin] [$die xMax] [$die yMax] $layer_keepouts] {
      append obstructions "      RECT"
      foreach value $rect { append obstructions [format " %.3f" [expr {double($value) / $units}]] }
      append obstructions " ;\n"
    }
  }
  append obstructions "  END\n"

  write_abstract_lef $views/abstract.lef
  set handle [open $views/abstract.lef]
  set text [read $handle]
  close $handle
  file delete $views/abstract.lef
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "no obstruction section in the written abstract"
  }
  set text [string replace $text [expr {$start + 1}] [expr {$end + 6}] $obstructions]
  set handle [open $views/mahseer_are.lef w]
  puts $handle "# mahseer_are abstract, $stamp"
  puts -nonewline $handle $text
  close $handle
}

# CONSTRAINTS OF THE MODE
# The mode's own files, with their sources inlined and the register that
# the port delays count from written in by name, so that the top level can
# read them without the sign-off helper that measures the mean arrival.
proc inline_sdc {path} {
  set text ""
  set handle [open $path]
  foreach line [split [read -nonewline $handle] "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> included]} {
      if {[file pathtype $included] ne "absolute"} {
        append text [inline_sdc $included]
      }
      continue
    }
    while {[regexp {\[at_mean_arrival (\w+)\]} $line call clock]} {
      set words [list -clock $clock]
      set arrival [at_mean_arrival $clock]
      set index [lsearch -exact $arrival -reference_pin]
      if {$index >= 0} {
        lappend words -reference_pin "\[get_pins {[get_full_name [lindex $arrival $index+1]]}\]"
      }
      set line [string map [list $call "\[list [join $words]\]"] $line]
    }
    append text "$line\n"
  }
  close $handle
  return $text
}

if {$corner eq "TT"} {
  set handle [open $views/mahseer_are_$mode.sdc w]
  puts $handle "# mahseer_are, $mode mode, $stamp"
  puts $handle "# Port delays count from the register nearest the mean clock arrival at TT.\n"
  puts -nonewline $handle [inline_sdc $::env(VIEW_SDC)]
  puts $handle "\n# ROUTED CLOCK TREES\nset_propagated_clock \[all_clocks\]"
  close $handle
}
