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

# PROPAGATED CLOCKS
# The port delays now count from the mean register arrival.
detailed_placement
estimate_parasitics -placement
read_constraints {estimate_parasitics -placement}

# LONG LEAVES
# The gated trees of the ingress entries left leaf nets 115 to 130 um long
# on the west band, with up to 98 ps of slew at SS against the 80 ps limit.
# A leaf net (one that drives no buffer) longer than 50 um is split along
# its longer side into equal groups of sinks, each with a copy of the leaf
# buffer at its centre, fed from the same net as the original.
set leaf_length 50.0
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sinks {}
      break
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$width + $height <= $leaf_length} continue
  set groups [expr {int(ceil(($width + $height) / $leaf_length))}]
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set parent [[$driver findITerm A] getNet]
  set size [expr {int(ceil([llength $sorted] / double($groups)))}]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {[llength $members] == 0} continue
    set index [incr ::leaf_copies]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
    set leaf [odb::dbNet_create $block clknet_split_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    set cx [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
  }
  set first [lrange $sorted 0 [expr {$size - 1}]]
  $driver setLocation [expr {round([tcl::mathop::+ {*}[lmap member $first {lindex $member 1}]] / double([llength $first]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap member $first {lindex $member 2}]] / double([llength $first]))}]
  incr split
}
puts "split $split clock nets longer than $leaf_length um"
detailed_placement
estimate_parasitics -placement

# LONG BRANCHES
# Above the leaves, a net that drives buffers and spans more than 60 um is
# halved until it is short enough (flow/cts_branches.tcl, probe C8). With the
# trunk rule at twice the spacing alone (tree C11), global route on the
# fitted values read 138 tree pins over 80 ps and missed the stage's hold
# limit; with the branches halved (C12) it read 30, and hold passed. The
# port registers stood some 78 ps from the mean on those estimates in both,
# and about 45 ps with the trunk nets read as at placement (closure record,
# "The trunk rule after F6, probe N1 and trees C11 and C12").
if {![info exists ::env(CTS_BRANCH_LENGTH)] || $::env(CTS_BRANCH_LENGTH) eq ""} {
  set ::env(CTS_BRANCH_LENGTH) 60
}
source flow/cts_branches.tcl

# CLOCK DRIVERS
# Small gated trees leave some buffers far from their flops (70 um on the
# drain port's read clock, 88 ps of slew at the slow corner). Such a buffer
# moves to the centre of its loads, so that its lightly loaded input net
# carries the distance instead. A port or a clock gate cannot move, so it
# gets a BUFx12f of its own beside it to drive its loads: in run F2 the clk
# port reached its root buffer through a long wire (141 ps at SS) and ICGx1
# cells drove their trees' first buffers 100 to 113 ps slow. The tree is
# walked from the clock ports through buffers and gates, before the gated
# branches are balanced. A buffer moved to its loads lengthens its own input
# net, and in the tree stage of commit 3eb4b7f the lanes' stage4 gates were
# left driving such nets (121 to 131 ps at SS on estimates), so the tree is
# walked twice more after legalization, adding buffers but moving none:
# with moves in every pass the far branches came later and a port register
# stood 54 ps after the mean, against 25 ps. A buffer of our own that is
# still slow gets a repeater half way to its loads: the clk port's 140 um
# to the root read 106 ps with one BUFx12f.
proc place_clock_drivers {target moves} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set queue {}
  foreach port {clk cfg_clk} { lappend queue [[$block findBTerm $port] getNet] }
  set seen [dict create]
  set moved 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver ""
    set worst 0.0
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
      set slew [get_property [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]] slew_max]
      set worst [expr {max($worst, $slew)}]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
    if {$loads == 0 || $worst <= $target} continue
    set centre_x [expr {round($sum_x / $loads)}]
    set centre_y [expr {round($sum_y / $loads)}]
    if {$driver ne "" && [string match clkbuf_* [$driver getName]] && ![dict exists $::pinned_clock_buffers [$driver getName]]} {
      if {$moves} {
        $driver setLocation $centre_x $centre_y
        incr moved
      }
    } elseif {$driver eq "" || [string match ICG* [[$driver getMaster] getName]] || [dict exists $::pinned_clock_buffers [$driver getName]]} {
      if {$driver ne ""} {
        lassign [$driver getLocation] x y
      } else {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      # A buffer of our own that is still slow drives a long wire to loads
      # that lie together: a repeater halves it.
      if {$driver ne "" && [dict exists $::pinned_clock_buffers [$driver getName]]} {
        set x [expr {($x + $centre_x) / 2}]
        set y [expr {($y + $centre_y) / 2}]
      }
      set index [incr ::drive_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_drive_$index]
      set driven [odb::dbNet_create $block clknet_drive_$index]
      $driven setSigType CLOCK
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $driven
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $driven
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set ::pinned_clock_buffers [$buffer getName] 1
      dict set seen [$driven getName] 1
      incr moved
    }
  }
  puts "$moved clock buffers moved to their loads or added beside their driver"
  return $moved
}

set ::pinned_clock_buffers [dict create]
set ::drive_buffers 0
for {set pass 0} {$pass < 3} {incr pass} {
  set changed [place_clock_drivers 55.0 [expr {$pass == 0}]]
  detailed_placement
  estimate_parasitics -placement
  if {$changed == 0} break
}

# LONG BRANCHES
# The builder's last trunk level drives leaf buffers over up to 200 um. In
# run F4 after extraction, 16 clock nets had a load over the 80 ps limit at
# SS, up to 120.9 ps: the level-3 net of clk that feeds two macro leaf
# buffers 70 um west of its other nine loads, and the level-2 nets of the
# accumulator's gated trees, which reach leaf buffers spread over the whole
# centre strip. Probe C8 put each half of such a net behind a buffer of its
# own, one level deeper, and a port register then stood 58.5 ps after the
# mean against a 58.8 ps window. Here the loads of such a net are cut in two
# where the larger of the two groups' spans is smallest, so that an
# outlying group goes alone, and the far group gets a copy of the net's
# driver, fed from the driver's own input net, at its centre: the depth
# stays. The original driver moves to the centre of the group it keeps. A
# net is cut when it drives only leaf buffers, its loads span more than
# 100 um and one of them reads over 55 ps on estimates. In probe C9 every
# clock net over 60 um was cut, in three passes, up to the root's long-wire
# buffers: tree pins over 55 ps fell from 360 to 65, but the copies' input
# nets grew, and pins over 80 ps only fell from 44 to 36, with one at 196 ps.
proc best_cut {loads axis} {
  set sorted [lsort -integer -index $axis $loads]
  set best ""
  set best_span 0
  for {set k 1} {$k < [llength $sorted]} {incr k} {
    set spans {}
    foreach group [list [lrange $sorted 0 [expr {$k - 1}]] [lrange $sorted $k end]] {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      lappend spans [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    set span [tcl::mathfunc::max {*}$spans]
    if {$best eq "" || $span < $best_span} {
      set best $k
      set best_span $span
    }
  }
  return [list [lrange $sorted 0 [expr {$best - 1}]] [lrange $sorted $best end]]
}

proc centre {group} {
  return [list [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]]
}

# A leaf buffer drives no buffer, inverter or gate; a dummy load drives nothing.
proc is_leaf_buffer {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
  }
  return 1
}

proc cut_long_branches {span_limit slew_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cut 0
  foreach net [clock_nets] {
    set driver ""
    set loads {}
    set worst 0.0
    set leaves 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {![is_leaf_buffer $inst]} {
        set leaves 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
      set worst [expr {max($worst, [get_property [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]] slew_max])}]
    }
    if {!$leaves || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $loads] < 2} continue
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span_limit * $dbu || $worst <= $slew_limit} continue
    lassign [best_cut $loads [expr {$width > $height ? 1 : 2}]] first second
    lassign [$driver getLocation] driver_x driver_y
    lassign [centre $first] first_x first_y
    lassign [centre $second] second_x second_y
    if {abs($second_x - $driver_x) + abs($second_y - $driver_y) < abs($first_x - $driver_x) + abs($first_y - $driver_y)} {
      lassign [list $second $first] first second
      lassign [list $second_x $second_y $first_x $first_y] first_x first_y second_x second_y
    }
    set index [incr ::branch_copies]
    set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_copy_$index]
    set copy_net [odb::dbNet_create $block clknet_copy_$index]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $second {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $second_x $second_y
    $copy setPlacementStatus PLACED
    if {![dict exists $::pinned_clock_buffers [$driver getName]]} {
      $driver setLocation $first_x $first_y
    }
    puts [format "long branch %s: %.0f um, %.1f ps; %d loads stay, %d go to %s" [$net getName] \
      [expr {($width + $height) / double($dbu)}] $worst [llength $first] [llength $second] [$copy getName]]
    incr cut
  }
  return $cut
}

set ::branch_copies 0
puts "long branches: [cut_long_branches 100.0 55.0] nets cut"
detailed_placement
estimate_parasitics -placement

# GATED BRANCH BALANCE
# The builder hangs the small gates (34 and 48 registers) anywhere from 253
# to 388 ps, so the registers spread from 335 to 468 ps at SS and hold
# repair pays for the skew with thousands of buffers. A gate whose registers
# arrive on average more than 12 ps before the mean of all registers gets
# BUFx2 stages in front of its clock pin, about 18 ps each; one that arrives
# more than 12 ps after it moves up the tree by one level. Four rounds.
# The offsets are taken at both corners: a branch with long wires can sit
# on the mean at SS and arrive late at FF, where hold is judged, so the
# larger offset decides, and a gate early at one corner and late at the
# other is left alone.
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
  set slow_sum 0.0
  set fast_sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    set slow_sum [expr {$slow_sum + $slow}]
    set fast_sum [expr {$fast_sum + $fast}]
    incr count
    set gate [gate_of $pin]
    if {$gate eq ""} continue
    dict lappend groups [$gate getName] [list $slow $fast]
  }
  set slow_mean [expr {$slow_sum / $count}]
  set fast_mean [expr {$fast_sum / $count}]
  set delayed 0
  set raised 0
  dict for {name arrivals} $groups {
    set slow_offset [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals] - $slow_mean}]
    set fast_offset [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals] - $fast_mean}]
    if {$slow_offset * $fast_offset < 0 && min(abs($slow_offset), abs($fast_offset)) > $tolerance} continue
    set offset [expr {abs($slow_offset) > abs($fast_offset) ? $slow_offset : $fast_offset}]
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
  puts [format "gate balance %s: mean %.1f ps at SS and %.1f ps at FF, %d gates delayed, %d raised" \
    $clock $slow_mean $fast_mean $delayed $raised]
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

# SCAN ORDER BY LEAF
# Chain neighbours on different leaves, gated and free branches above all,
# see up to 120 ps of skew, and hold repair would pay a buffer for nearly
# every scan hop. Within each chain the clk flops of one leaf net now follow
# each other. The leaves go in bands of 10 ps of fast-corner arrival, the
# latest band first, so that a hop between bands is captured before it is
# launched; within a band each next leaf is the nearest one. Sorted by
# arrival alone, the hops crossed the die and repair_design put 834
# long-wire buffers on them. Every chain keeps its flops, its length and
# its ends.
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
  set bands [dict create]
  foreach name $core_flops {
    set inst [$block findInst $name]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $groups $leaf]} {
      set arrival [get_property [get_pins [string map {\\ {}} "$name/CLK"]] arrival_min_rise]
      dict lappend bands [expr {int(floor($arrival / 10.0))}] $leaf
    }
    dict lappend groups $leaf $inst
  }
  set first [$block findInst [lindex $core_flops 0]]
  set first_si [[scan_input [$first findITerm SI]] getNet]
  set previous $first_si
  lassign [$first getLocation] here_x here_y
  set order {}
  set leaf_order {}
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set left [dict get $bands $band]
    while {[llength $left] > 0} {
      set best 0
      set best_distance -1
      set position 0
      foreach leaf $left {
        lassign [[lindex [dict get $groups $leaf] 0] getLocation] x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set best $position
        }
        incr position
      }
      set leaf [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend leaf_order $leaf
      lassign [[lindex [dict get $groups $leaf] end] getLocation] here_x here_y
    }
  }
  foreach leaf $leaf_order {
    foreach inst [dict get $groups $leaf] {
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

detailed_placement
estimate_parasitics -placement

# PORT REGISTER WINDOW
# The gated branches leave some port registers up to 63 ps before the mean
# arrival, against a window of 58.8 ps. Each leaf net gets one buffer in
# front of its port registers that lie more than the window less a 15 ps
# guard before the mean, the guard being for the routed clock wires. A
# port register as late as that moves from its leaf net to the net that
# feeds the leaf buffer (run P1 at global route had one at +62.2 ps).
set registers [port_registers]
set guard 15.0
set delayed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit [expr {max(0.05 * [get_property $clock period], 30.0) - $guard}]
  lassign [mean_arrival $name] mean count
  set early [dict create]
  set late {}
  foreach pin [all_registers -clock_pins -clock $name] {
    if {![dict exists $registers [get_full_name $pin]]} continue
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$offset > $limit} {
      lappend late $pin
    } elseif {$offset < -$limit} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  dict for {net pins} $early {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -buffer_name clkbuf_port_$delayed -net_name clknet_port_$delayed
    incr delayed
  }
  # Only a lone late register moves up: a leaf with more of them is a late
  # branch, and moving them all loads the upper net instead (61 registers
  # on one trunk net read 189 ps of slew at SS in a probe). Hanging such a
  # leaf's buffer one level up instead made its registers later still, from
  # +48 to +58 ps, since the upper net then drove one more long branch.
  set late_by_leaf [dict create]
  foreach pin $late {
    dict lappend late_by_leaf [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set late {}
  dict for {leaf pins} $late_by_leaf {
    if {[llength $pins] <= 2} {
      lappend late {*}$pins
      continue
    }
    puts [format "port window %s: leaf %s has %d late port registers, left in place" $name $leaf [llength $pins]]
  }
  set raised 0
  foreach pin $late {
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [lindex [split [get_full_name $pin] /] end]]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set parent [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $parent
    incr raised
  }
  puts [format "port window %s: %d leaf nets delayed, %d late registers raised (limit %.1f ps)" \
    $name [dict size $early] $raised $limit]
}
detailed_placement
estimate_parasitics -placement
report_port_skew

# REPAIR
repair_signal_nets

# Setup binds at the slow corner and hold at the fast one. The ECO stage
# repairs hold again on extracted wires, so the margin here covers only
# what global routing adds.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_port_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

# TRUNK SPACING
# A clock net of 150 um on M5 has about 4.3 kohm and 32 fF of wire with the
# values fitted to extraction, an RC product of some 140 ps, so its far end
# sees a slow edge whatever drives it. Every net of the trees that drives a
# buffer, inverter or gate therefore gets twice the spacing on M4 to M7,
# where the clocks route, which takes off part of its coupling capacitance.
# Its width stays as drawn: the kit allows only the widths of its table on
# these layers (0.024, 0.12, 0.216 um and up on M4 and M5; 0.032, 0.16 um
# and up on M6 and M7) and only rectangles, and a rule of twice the width
# left 562 Rect Only faults on the trunk nets in routing run F6. The leaf
# nets down to the register pins keep the default rule. Global routing
# reserves the spacing; its estimates and those of this stage do not see
# the lower capacitance, which only extraction shows.
create_ndr -name CLOCK_TRUNK -spacing "M4:M7 *2"
set trunk_rule [$block findNonDefaultRule CLOCK_TRUNK]
set trunks 0
foreach net [clock_nets] {
  set driven 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} { set driven 1 }
  }
  if {!$driven} continue
  $net setNonDefaultRule $trunk_rule
  incr trunks
}
puts "trunk spacing: $trunks clock nets on CLOCK_TRUNK"
report_tree_slew

write_db $::env(STAGE_OUTPUT)
