set ::clock_tree_built 0
source flow/corners.tcl

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers, so their clock pins leave the net for the build
# and join the nearest leaf of the register tree afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_pins [list $inst [[$pin getNet] getName]]
  $pin disconnect
}

# TREES
# clk and cfg_clk both enter at the south edge. Leaf clusters stay small so
# that every clock pin sees a slew well inside the limit at the slow corner.
# The obstruction-aware mode put the cfg_clk leaves 60 um east of their
# flops (165 ps of slew at the slow corner), so it is off; the buffers it
# drops on macros are legalized below.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -no_obstruction_aware \
  -repair_clock_nets

# MACRO LEAVES
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0 || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net [[tree_root $net] getName] $x $y]
}

# Each macro gets a leaf buffer of its own beside its clock pin, fed from
# the net that feeds the nearest register leaf, so that it sits at the
# registers' depth. Hung on that leaf itself, its 25 fF pin at the end of up
# to 80 um of wire reached 150 ps of slew at the slow corner.
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach entry $macro_pins {
  lassign $entry inst root
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign $leaf net leaf_root x y
    if {$leaf_root ne $root} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 301 "No leaf of the $root tree for [$inst getName]."
  }
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} { set parent [[[$iterm getInst] findITerm A] getNet] }
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_[$inst getId]]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clknet_macro_[$inst getId]]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  puts [format "%s clock from %s, beside %s" [$inst getName] [$parent getName] [$nearest getName]]
}
global_connect

# SCAN ORDER BY LEAF
# Chain neighbours on different leaves, gated and free branches above all,
# see up to 120 ps of skew, and hold repair would pay a buffer for nearly
# every scan hop. Within each chain the clk flops of one leaf net now follow
# each other, the leaves in the order in which the stitched chain first
# reaches them. Every chain keeps its flops, its length and its ends.
set stitched [open $flow_build/reports/scan_chains.txt]
set chains {}
set excluded_lines {}
foreach line [split [read $stitched] "\n"] {
  if {[regexp {^chain (\d+) } $line]} {
    lappend chains [list $line {} {} {}]
  } elseif {[regexp {^  (\S+) (clk|cfg_clk)$} $line -> name clock]} {
    set chain [lindex $chains end]
    lset chains end [expr {$clock eq "clk" ? 3 : 1}] [concat [lindex $chain [expr {$clock eq "clk" ? 3 : 1}]] [list $name]]
  } elseif {[regexp {^  (\S+) \(lockup} $line -> name]} {
    lset chains end 2 $line
  } elseif {$line ne ""} {
    lappend excluded_lines $line
  }
}
close $stitched

# A buffer that the placement repair put in front of a scan input alone
# moves with that input, so that no buffer is left driving nothing.
proc scan_input {input} {
  while 1 {
    set net [$input getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} { return $input }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $input }
    set upstream [[$driver findITerm A] getNet]
    if {$upstream eq "NULL" || [llength [$upstream getBTerms]] > 0} { return $input }
    set input [$driver findITerm A]
  }
}

set ordered [open $flow_build/reports/scan_chains_ordered.txt w]
set index 0
foreach chain $chains {
  lassign $chain header register_flops lockup core_flops
  set groups [dict create]
  foreach name $core_flops {
    set inst [$block findInst $name]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set first_si [[scan_input [[$block findInst [lindex $core_flops 0]] findITerm SI]] getNet]
  set previous $first_si
  set order {}
  dict for {leaf members} $groups {
    foreach inst $members {
      set input [scan_input [$inst findITerm SI]]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
      lappend order $inst
    }
  }

  # The output port's buffer moves to the new last flop.
  set port_net [[$block findBTerm scan_out\[$index\]] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_input [scan_input [[$iterm getInst] findITerm A]]
      $port_input disconnect
      $port_input connect $previous
    }
  }

  puts $ordered $header
  foreach name $register_flops { puts $ordered "  $name cfg_clk" }
  if {$lockup ne ""} { puts $ordered $lockup }
  foreach inst $order { puts $ordered "  [$inst getName] clk" }
  puts [format "chain %d: %d clk flops on %d leaves" $index [llength $order] [dict size $groups]]
  incr index
}
foreach line $excluded_lines { puts $ordered $line }
close $ordered

# PROPAGATED CLOCKS
# The port delays now count from the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# DISTANT LEAVES
# Small gated trees leave some buffers far from their flops (70 um on the
# drain port's read clock, 88 ps of slew at the slow corner). Such a buffer
# moves to the centre of its loads, so that its lightly loaded input net
# carries the distance instead.
set slew_target 55.0
set moved 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver ""
  set worst 0.0
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set slew [get_property [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] slew_max]
    set worst [expr {max($worst, $slew)}]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {$driver eq "" || $loads == 0 || $worst <= $slew_target || ![string match clkbuf_* [$driver getName]]} continue
  $driver setLocation [expr {round($sum_x / $loads)}] [expr {round($sum_y / $loads)}]
  incr moved
}
puts "moved $moved clock buffers to their loads"
detailed_placement
estimate_parasitics -placement

# GATED BRANCH BALANCE
# The builder hangs the small gates (34 and 48 registers) anywhere from 253
# to 388 ps, so the registers spread from 335 to 468 ps at SS and hold
# repair pays for the skew with thousands of buffers. A gate whose registers
# arrive on average more than 12 ps before the mean of all registers gets
# BUFx2 stages in front of its clock pin, about 18 ps each; one that arrives
# more than 12 ps after it moves up the tree by one level. Four rounds.
proc gate_of {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { break }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} { return $driver }
  return ""
}

proc balance_gates {clock tolerance step} {
  set block [ord::get_db_block]
  set groups [dict create]
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    incr count
    set gate [gate_of $pin]
    if {$gate eq ""} continue
    dict lappend groups [$gate getName] $arrival
  }
  set mean [expr {$sum / $count}]
  set delayed 0
  set raised 0
  dict for {name arrivals} $groups {
    set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    if {$offset < -$tolerance} {
      lassign [$gate getLocation] x y
      set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
      set stages [expr {max(1, int(round(-$offset / $step)))}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set index [incr ::gate_buffers]
        set buffer [odb::dbInst_create $block $master clkbuf_gate_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_gate_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $net
        [$buffer findITerm Y] connect $net
      }
      incr delayed
    } elseif {$offset > $tolerance} {
      set net [$clock_pin getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      set upper [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upper
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      incr raised
    }
  }
  puts [format "gate balance %s: mean %.1f ps, %d gates delayed, %d raised" $clock $mean $delayed $raised]
  return [expr {$delayed + $raised}]
}

set ::gate_buffers 0
for {set round 0} {$round < 4} {incr round} {
  if {[balance_gates clk 12.0 18.0] == 0} break
  detailed_placement
  estimate_parasitics -placement
}

set worst 0.0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $worst} {
    set worst [get_property $pin slew_max]
    set worst_pin [get_full_name $pin]
  }
}
puts [format "worst clock-pin slew %.1f ps at %s" $worst $worst_pin]
report_clock_skew -setup
report_port_skew

# PORT REGISTER WINDOW
# The gated branches leave some port registers up to 63 ps before the mean
# arrival, against a window of 58.8 ps. Each leaf net gets one buffer in
# front of its port registers that lie more than the window less a 15 ps
# guard before the mean, the guard being for the routed clock wires. Late
# ones cannot be helped by a buffer and are only counted.
set registers [port_registers]
set guard 15.0
set delayed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit [expr {max(0.05 * [get_property $clock period], 30.0) - $guard}]
  lassign [mean_arrival $name] mean count
  set early [dict create]
  set late 0
  foreach pin [all_registers -clock_pins -clock $name] {
    if {![dict exists $registers [get_full_name $pin]]} continue
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$offset > $limit} { incr late }
    if {$offset >= -$limit} continue
    dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $early {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -buffer_name clkbuf_port_$delayed -net_name clknet_port_$delayed
    incr delayed
  }
  puts [format "port window %s: %d leaf nets delayed, %d registers more than %.1f ps late" $name [dict size $early] $late $limit]
}
detailed_placement
estimate_parasitics -placement
report_port_skew

# REPAIR
# Case analysis holds scan_en, and with it the SE pin of every scan flop, at
# a constant, so repair_design passes that net by. The case is lifted for
# the electrical repair alone and then set back to the functional value.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup binds at the slow corner and hold at the fast one; the hold margin
# covers the step from placement estimates to extracted wires.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_port_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUTPUT)
