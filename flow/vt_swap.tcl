source flow/corners.tcl
source flow/rvt.tcl
source flow/eco_procs.tcl

set block [ord::get_db_block]

# PARASITICS
# The routed database keeps its wires here, so the extraction of the stage
# before holds for every net.
set spef [file rootname $::env(STAGE_INPUT)].spef
read_spef -corner slow $spef
read_spef -corner fast $spef
read_constraints "read_spef -corner slow $spef; read_spef -corner fast $spef"
report_figures routed
report_tns

# TWINS
# A cell's RVT, LVT and SLVT versions share outline, pins and blockages, so
# a swap between them needs no placement or routing change. A pair whose
# outline or pin shapes differ is refused.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc twin {inst vt} {
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_(L|SL)$} [$master getName] _ASAP7_75t_$vt name] || $name eq [$master getName]} { return "" }
  set other [[ord::get_db] findMaster $name]
  if {$other eq "NULL"} { return "" }
  if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]
      || [pin_shapes $other] ne [pin_shapes $master]} {
    utl::warn FLW 901 "[$master getName] and $name differ in outline or pins, not swapped"
    return ""
  }
  return $other
}

# Every move of a cell is kept, in order, as {from to reason}: a cell can be
# moved twice (SLVT to LVT, then LVT to RVT), and the record once kept only
# the second move.
set swaps [dict create]
proc swap {inst master reason} {
  global swaps
  dict lappend swaps [$inst getName] [list [[$inst getMaster] getName] [$master getName] $reason]
  replace_cell [get_cells [$inst getName]] [$master getName]
}

proc combinational {inst} {
  set name [[$inst getMaster] getName]
  return [expr {![regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $name] && ![[$inst getMaster] isBlock]}]
}

# SETUP
# Endpoints within the margin at SS get, path by path, their slowest LVT
# gate on SLVT. A gate whose output has less than the hold guard at either
# corner is left alone, because the swap speeds up its short paths as well.
set setup_margin 5.0
set hold_guard 15.0
set clock_net_names [dict create]
foreach net [clock_nets] { dict set clock_net_names [$net getName] 1 }

for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -corner slow -path_delay max -sort_by_slack \
    -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $paths] == 0} break
  # The timer's paths last only until the next query or swap, so each path
  # is read into stage delays first and the gates are chosen after.
  set stages {}
  foreach path $paths {
    set delays {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $previous ne ""} {
        lappend delays [list $pin [sta::sta_to_db_inst [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend stages [lsort -real -decreasing -index 2 $delays]
  }
  set chosen [dict create]
  foreach delays $stages {
    foreach stage $delays {
      lassign $stage pin inst delay
      if {![combinational $inst] || [twin $inst SL] eq ""} continue
      if {[dict exists $chosen [$inst getName]]} break
      if {[get_property $pin slack_min] <= $hold_guard} continue
      dict set chosen [$inst getName] $inst
      break
    }
  }
  dict for {name inst} $chosen {
    swap $inst [twin $inst SL] setup
  }
  puts [format "setup round %d: %d paths within %.1f ps, %d gates swapped" $round [llength $paths] $setup_margin [dict size $chosen]]
  if {[dict size $chosen] == 0} break
}
report_figures "setup swaps"

# SLEW
# Drivers of pins within the margin of the slew limit at SS go to SLVT,
# registers too, with the same hold guard as above. A
# tighter design limit finds them, and is then set back to the Liberty
# limit, since reading the constraints again keeps it.
set slew_margin 15.0
set_max_transition [expr {320.0 - $slew_margin}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set drivers [dict create]
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[twin $inst SL] ne "" && [get_property $driver slack_min] > $hold_guard
        && ![dict exists $clock_net_names [[sta::sta_to_db_net $net] getName]]} {
      dict set drivers [$inst getName] $inst
    }
  }
}
dict for {name inst} $drivers {
  swap $inst [twin $inst SL] slew
}
puts "slew: [dict size $drivers] drivers of pins over [expr {320.0 - $slew_margin}] ps swapped"
set_max_transition 320.0 [current_design]
report_figures "slew swaps"
report_tns
report_check_types -max_slew -max_capacitance -violators

# HOLD
# Endpoints under the hold margin at FF get, path by path, one gate of the
# data path one Vt slower (SLVT to LVT, LVT to RVT): the launch path's
# slowest combinational gate, or the launch register where no gate serves.
# A gate is taken only where every path through its output keeps the setup
# guard at SS, and a register only where its data and scan inputs keep it
# too, since an RVT register has a longer setup time. The kit's fast RVT
# view of the XOR, XNOR and half-adder cells has arcs that its slow view
# lacks, so those cells are not moved to RVT. The clock tree is never
# touched. A swap that leaves its output over the slew limit is undone.
# The margin is 6 ps, not 0: a top level that times the eight copies flat,
# with their neighbours' wires and its own clock, can read a block's hold a
# few picoseconds worse than the block alone (4 to 6 ps in the sign-off
# tool's closure notes for ASAP7). On F9's ECO route a 2 ps margin took
# 8 swaps and gave +2.0 ps at FF in sign-off (run F11); 6 ps took 37 and
# left setup where it was.
set hold_margin 6.0
set setup_guard 30.0
set hold_swaps [dict create]

proc slower {inst} {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $name]} { return [twin $inst L] }
  if {[regexp {^(HA|FA|XOR|XNOR)} $name]} { return "" }
  if {[string match *_ASAP7_75t_L $name]} { return [twin $inst R] }
  return ""
}

proc register_guard {inst guard} {
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack <= $guard} { return 0 }
  }
  return 1
}

for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -corner fast -path_delay min -sort_by_slack \
    -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin]
  if {[llength $paths] == 0} break
  set launches {}
  foreach path $paths {
    set delays {}
    set previous ""
    set first ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$first eq "" && $inst ne "NULL"} { set first [list $pin $inst] }
        if {$previous ne ""} { lappend delays [list $pin $inst [expr {$arrival - $previous}]] }
      }
      set previous $arrival
    }
    lappend launches [list $first [lsort -real -decreasing -index 2 $delays]]
  }
  set chosen [dict create]
  foreach launch $launches {
    lassign $launch first delays
    set done 0
    foreach stage $delays {
      lassign $stage pin inst delay
      if {[dict exists $chosen [$inst getName]]} { set done 1; break }
      if {![combinational $inst] || [slower $inst] eq ""} continue
      if {[dict exists $clock_net_names [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]]} continue
      if {[get_property $pin slack_max] <= $setup_guard} continue
      dict set chosen [$inst getName] [list $inst $pin]
      set done 1
      break
    }
    if {$done || $first eq ""} continue
    lassign $first pin inst
    if {[dict exists $chosen [$inst getName]] || [combinational $inst] || [$inst getMaster] eq "NULL"} continue
    if {[slower $inst] eq "" || [get_property $pin slack_max] <= $setup_guard || ![register_guard $inst $setup_guard]} continue
    dict set chosen [$inst getName] [list $inst $pin]
  }
  dict for {name entry} $chosen {
    lassign $entry inst pin
    dict set hold_swaps $name [list $inst [get_full_name $pin]]
    swap $inst [slower $inst] hold
  }
  puts [format "hold round %d: %d endpoints under %.1f ps at FF, %d gates one Vt slower" $round [llength $paths] $hold_margin [dict size $chosen]]
  if {[dict size $chosen] == 0} break
}

# A hold swap whose output pin is over the slew limit goes back.
set undone 0
dict for {name entry} $hold_swaps {
  lassign $entry inst pin_name
  set pin [get_pins $pin_name]
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > 320.0} {
    set moves [dict get $swaps $name]
    set original [lindex $moves end 0]
    replace_cell [get_cells $name] $original
    if {[llength $moves] > 1} {
      dict set swaps $name [lrange $moves 0 end-1]
    } else {
      dict unset swaps $name
    }
    incr undone
  }
}
puts "hold: [dict size $hold_swaps] swaps, $undone undone for slew"
report_figures "hold swaps"
report_tns
report_check_types -max_slew -max_capacitance -violators

# RESULT
# One line a move: cell, master before, master after, reason; a cell moved
# twice has two lines, in the order of the moves.
set counts [dict create]
set twice 0
dict for {name moves} $swaps {
  foreach move $moves {
    dict incr counts [lindex $move 2]
  }
  if {[llength $moves] > 1} { incr twice }
}
dict for {reason count} $counts {
  puts "swaps for $reason: $count"
}
puts "cells moved more than once: $twice"
set handle [open [file rootname $::env(STAGE_OUTPUT)].swaps w]
dict for {name moves} $swaps {
  foreach move $moves {
    puts $handle "$name [join $move { }]"
  }
}
close $handle

write_db $::env(STAGE_OUTPUT)
file copy -force $spef [file rootname $::env(STAGE_OUTPUT)].spef
