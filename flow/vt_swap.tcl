source flow/corners.tcl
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
# A cell's LVT and SLVT versions share outline, pins and blockages, so a
# swap between them needs no placement or routing change. A pair whose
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

set swaps [dict create]
proc swap {inst master reason} {
  global swaps
  dict set swaps [$inst getName] [list [[$inst getMaster] getName] [$master getName] $reason]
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

# RESULT
set counts [dict create]
dict for {name swap} $swaps {
  dict incr counts [lindex $swap 2]
}
dict for {reason count} $counts {
  puts "swaps for $reason: $count"
}
set handle [open [file rootname $::env(STAGE_OUTPUT)].swaps w]
dict for {name swap} $swaps {
  puts $handle "$name [join $swap { }]"
}
close $handle

write_db $::env(STAGE_OUTPUT)
file copy -force $spef [file rootname $::env(STAGE_OUTPUT)].spef
