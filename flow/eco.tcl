source flow/corners.tcl

set block [ord::get_db_block]

source flow/eco_procs.tcl

# PARASITICS
# Global-route estimates read about 100 ps better than the extracted wires
# on the routed database (setup +0.3 against -101.4 ps), so the extracted
# file is read over them: every net that the repair leaves alone keeps its
# extracted wires, and only new or changed nets are estimated, from the
# incremental global route.
set spef [file rootname $::env(STAGE_INPUT)].spef

# The nets that the repair adds or changes are estimated from the
# incremental global route. With the platform's wire values that estimate
# read run F2's S4 loop 60 ps better than the reroute gave (+0.1 ps on
# estimates, -59.6 ps extracted). The values fitted to F1's extraction
# (runs/wire_rc.rst) are loaded instead: on data paths they read global
# route 17 ps pessimistic, and the clock nets, where they are far off, keep
# their extracted wires here.
source flow/wire_rc.tcl
global_route -start_incremental
estimate_parasitics -global_routing
read_spef -corner slow $spef
read_spef -corner fast $spef
read_constraints "read_spef -corner slow $spef; read_spef -corner fast $spef"
report_figures routed
report_tns
set setup [worst_slack slow max]
set hold [expr {min([worst_slack slow min], [worst_slack fast min])}]
step_done parasitics

# LONG-WIRE CLOCK BUFFERS
# The tree builder's clock-net repair drops its long-wire buffers (wire*) at
# the driving end of the net. In run F14 one drove three branch buffers up
# to 170 um away, and the farthest read 134 ps at SS against the 80 ps
# limit on the tree stage's estimates. Each such buffer with a load over
# 75 ps on the extracted wires moves, after the repair, halfway between its
# input's driver and the centre of its loads. On the tree stage's estimates
# that took F14's net to 65 ps, with its loads' arrivals 6 ps earlier.
set slow_repeaters {}
foreach net [clock_nets] {
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
  }
  if {$driver eq "" || ![string match wire* [$driver getName]] || $worst <= 75.0} continue
  lappend slow_repeaters $driver
  puts [format "long-wire clock buffer %s: worst load %.1f ps" [$driver getName] $worst]
}
puts "long-wire clock buffers: [llength $slow_repeaters] to move"

# ROUTING FAULTS
# The routing stage stops after 15 rounds. Signal nets left in its last
# report call for a new route even when timing is met.
set faults [dict create]
set report $flow_build/reports/detail_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 601 "No report of the routing stage: $report."
}
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set faults $name $net
  }
}
close $handle
puts "routing faults: [dict size $faults] signal nets named in $report"

# HOLD TRIM LIST
# The hold buffers that the hold trim stage (flow/hold_trim.sh) found the
# routed timing not to need; they are removed below.
if {![info exists ::env(HOLD_TRIM)] || ![file readable $::env(HOLD_TRIM)]} {
  utl::error FLW 602 "No list of the hold trim stage (HOLD_TRIM)."
}
set trim_names {}
set handle [open $::env(HOLD_TRIM)]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} { lappend trim_names $name }
}
close $handle
foreach name $trim_names {
  if {![regexp {^hold[0-9]+$} $name] || [$block findInst $name] eq "NULL"} {
    utl::error FLW 603 "Hold trim: $name is not a hold buffer of $::env(STAGE_INPUT)."
  }
}
puts "hold trim: [llength $trim_names] hold buffers listed in $::env(HOLD_TRIM)"

if {$setup >= 0 && $hold >= 0 && [dict size $faults] == 0 && [llength $slow_repeaters] == 0 && [llength $trim_names] == 0} {
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  file copy -force $spef [file rootname $::env(STAGE_OUTPUT)].spef
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The pins of every signal net, so that a net whose pins the repair or the
# clock-leaf cut changes is known to need a new route.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# HOLD TRIM
# The listed hold buffers go first, ahead of the repair, which then mends
# whatever their removal leaves. Their joined nets count as touched below,
# since their pins changed. This session has searched no path -through the
# buffers, which would make the resizer refuse them (RSZ-0097). The cells go
# in as separate arguments: remove_buffers hands its arguments to get_cells,
# and one argument holding a collection of many cells matched nothing, so it
# removed every buffer of the design, the clock trees' among them (probe
# HS1). So the stage also fails when any cell that was not listed went.
# Their outlines are kept, so that the cells beside them count as
# neighbours below.
set trimmed_boxes {}
if {[llength $trim_names] > 0} {
  foreach name $trim_names {
    set box [[$block findInst $name] getBBox]
    lappend trimmed_boxes [list [$box xMin] [$box yMin] [$box xMax]]
  }
  set count_before [llength [$block getInsts]]
  remove_buffers {*}[get_cells $trim_names]
  set gone [expr {$count_before - [llength [$block getInsts]]}]
  set trimmed 0
  foreach name $trim_names {
    if {[$block findInst $name] eq "NULL"} { incr trimmed }
  }
  if {$gone != $trimmed} {
    utl::error FLW 604 "Hold trim: $gone cells went, $trimmed of them listed."
  }
  puts "hold trim: $trimmed of [llength $trim_names] listed hold buffers removed"
  report_figures "hold trim"
  step_done "hold trim"
}

# SLEW
# Extracted wires raised some fanout trees over the slew limit (430 ps
# against 320).
repair_signal_nets -max_utilization 60 -verbose
report_figures "slew repair"
step_done "slew repair"

# SETUP
repair_timing -setup -setup_margin 0 -repair_tns 100 \
  -max_iterations 2000 \
  -max_utilization 60 \
  -verbose
report_figures "setup repair"
report_tns
step_done "setup repair"

# HOLD
# At most 1% of the cells as hold buffers; the misses are a few scan inputs.
repair_hold 5 \
  -max_passes 10 \
  -max_buffer_percent 1 \
  -max_utilization 60 \
  -verbose
report_figures "hold repair"
step_done "hold repair"

# SECOND ROUND
# Short: in a trial of this stage on F2's routed database, hold repair took
# setup from +2.1 to -7.5 ps on the estimates, and the setup repair left 8
# slew violations.
repair_signal_nets -max_utilization 60
repair_timing -setup -setup_margin 0 -repair_tns 100 \
  -max_iterations 500 \
  -max_utilization 60
repair_hold 5 \
  -max_passes 5 \
  -max_buffer_percent 1 \
  -max_utilization 60
report_figures "second round"
report_tns
step_done "second round"

# CLOCK LEAVES
# The tree stage cuts a leaf net longer than 50 um into groups along its
# longer side only, so a group can still reach far along the other one: in
# run F2, clknet_split_53 held three registers at y = 15 to 20 um and one at
# y = 109 um, whose clock pin read 74.5 ps at TT against 60 ps. The tree
# builder's dummy loads (clkload*, a cell with its output open) also stay
# where it dropped them, up to 65 um from their driver once the tree stage
# has moved it (clkload164), and the tree stage's database holds 35 leaf
# nets that span more than 50 um, up to 111 um. So each dummy load first
# moves beside its driver, where it adds its pin but no wire. Then every
# leaf net (driven by a buffer, driving no buffer but dummy loads, the
# branch balance's delay stages and the builder's delay buffers) whose
# sinks span more than 50 um is halved along its longer side until each
# part spans 50 um or less, and each part but the one nearest the leaf
# buffer gets a copy of that buffer at its centre, fed from the leaf
# buffer's own input net, as in the tree stage.
# This comes after the repair: cells and nets changed outside the resizer
# leave the timer's parasitics in a state that the resizer refuses
# (EST-0104), so nothing is timed from here until the reroute has been
# extracted, which measures these nets with the rest.
# The builder's delay buffers (delaybuf_*) count as sinks since run F8: the
# branch balance raises late gates onto the net above them, after the tree
# stage has halved its long branches, and so clknet_branch_129 came to hold
# 18 sinks (eight gates, nine delay stages of the balance and
# delaybuf_29_clk) over 34.6 x 59.4 um. It was the one net of F8's tree with
# a load over 70 ps at SS on extraction, and all seven tree pins over 80 ps
# at SS were on it (worst 88.6 ps, g_lane[5].u_lane.u_stage3_gate). No
# other net of F8's repaired database changes with this: every other net
# over 50 um that drives a buffer drives one that is not a sink here.
set dummies 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} continue
  set input [$inst findITerm A]
  if {[$input getNet] eq "NULL"} continue
  foreach iterm [[$input getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    $inst setLocation $x $y
    incr dummies
  }
}
puts "clock leaves: $dummies dummy loads moved beside their drivers"

proc halve_sinks {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $limit} { return [list $sinks] }
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [halve_sinks [lrange $sorted $half end] $limit]]
}

set dbu [$block getDbUnitsPerMicron]
set leaf_copies 0
set leaves_cut 0
foreach net [clock_nets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] && ![regexp {^(clkbuf_gate_|clkload|delaybuf_)} [[$iterm getInst] getName]]} {
      set sinks {}
      break
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} continue
  set parts [halve_sinks $sinks [expr {50 * $dbu}]]
  if {[llength $parts] < 2} continue
  incr leaves_cut
  lassign [$driver getLocation] driver_x driver_y
  set centres {}
  foreach part $parts {
    set cx [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / double([llength $part]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / double([llength $part]))}]
    lappend centres [list $cx $cy [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]]
  }
  set nearest 0
  for {set i 1} {$i < [llength $centres]} {incr i} {
    if {[lindex $centres $i 2] < [lindex $centres $nearest 2]} { set nearest $i }
  }
  set parent [[$driver findITerm A] getNet]
  for {set i 0} {$i < [llength $parts]} {incr i} {
    if {$i == $nearest} continue
    set index [incr leaf_copies]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_eco_$index]
    set leaf [odb::dbNet_create $block clknet_eco_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    foreach sink [lindex $parts $i] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [lindex $centres $i 0] [lindex $centres $i 1]
    $buffer setPlacementStatus PLACED
  }
}
puts "clock leaves: $leaves_cut leaf nets over 50 um cut, $leaf_copies leaf buffer copies"

foreach repeater $slow_repeaters {
  set xs {}
  set ys {}
  foreach iterm [[[$repeater findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach iterm [[[$repeater findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] input_x input_y
    }
  }
  set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs]) + $input_x) / 2.0)}]
  set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys]) + $input_y) / 2.0)}]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  puts [format "long-wire clock buffer %s moved to %.2f %.2f um" [$repeater getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# LEGALIZE
# Only new and resized cells move. With every cell free, legalization moved
# 404 unchanged ones (0.27 um at the median), the incremental route took 89
# of their nets around on M2 and M3 (153 guides where there had been 15),
# and after the route they had four to eight times the resistance and up
# to 850 ps of slew.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [dict get $before $name] location master
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done legalize

# CHANGED CELLS
set classes [dict create]
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    if {![regexp {^[a-z_]+} $name class]} { set class other }
    dict incr classes "new $class"
    continue
  }
  lassign [dict get $before $name] location old_master
  if {$old_master ne $master} {
    dict incr classes resized
    lappend changed_insts $inst
  } elseif {$location ne [$inst getLocation]} {
    dict incr classes moved
    lappend changed_insts $inst
  }
}
dict for {class count} $classes {
  puts "ECO cells $class: $count"
}

# TOUCHED NETS
# A net needs a new route when its pins changed, when one of its cells was
# resized or moved, or when the routing stage left a fault on it.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $faults {
  dict set touched $name $net
}
puts "ECO: [dict size $touched] signal nets touched"

# NEIGHBOURS
# The router chooses a pin's access point with its neighbours in the row, so
# a new, resized, moved or removed cell can change the access of the cells
# beside it, and a kept wire would then end where the pin is no longer
# reached. The nets of every cell in the same row within 0.5 um of such a
# cell are routed again too. In run F5 the repair changed the access points of 136 pins
# (compared from the database before and after it), all on nets that this
# list holds.
set eco_insts $changed_insts
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend eco_insts $inst }
}
set bucket [expr {2 * $dbu}]
set margin [expr {$dbu / 2}]
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set b [expr {[$box xMin] / $bucket}]} {$b <= [$box xMax] / $bucket} {incr b} {
    dict lappend rows "[$box yMin],$b" $inst
  }
}
set eco_boxes $trimmed_boxes
foreach inst $eco_insts {
  set box [$inst getBBox]
  lappend eco_boxes [list [$box xMin] [$box yMin] [$box xMax]]
}
set neighbours [dict create]
foreach eco_box $eco_boxes {
  lassign $eco_box x_min y_min x_max
  set low [expr {$x_min - $margin}]
  set high [expr {$x_max + $margin}]
  for {set b [expr {$low / $bucket}]} {$b <= $high / $bucket} {incr b} {
    if {![dict exists $rows "$y_min,$b"]} continue
    foreach other [dict get $rows "$y_min,$b"] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $low || [$other_box xMin] > $high} continue
      dict set neighbours [$other getName] $other
    }
  }
}
set before_neighbours [dict size $touched]
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
puts "ECO: [dict size $touched] signal nets touched with the nets of [dict size $neighbours] cells beside the [llength $eco_insts] changed ones and [llength $trimmed_boxes] removed hold buffers ($before_neighbours before)"

# GUIDES
# The global router counts the wires in the database as blockages. On run
# F14's repaired database, with its routed wires, a global route of every
# net started from 790,011 M3 tracks against the routing stage's 1,513,926,
# and the incremental route that served the repair's estimates left 95 GCell
# edges over capacity (usage about 200 against capacities of 1 to 14, where
# 16 to 26 guides crossed each edge, probe EG1). That route is closed
# without judging it. A change of more than the ECO route's limit of touched
# nets is followed by a full reroute from the guides of every signal net,
# so every signal wire goes here and a global route of the whole repaired
# netlist, with the routing stage's layer adjustments (flow/global_route.tcl),
# makes the guides; like that stage, this one stops on any overflow. A
# smaller change keeps the other wires, and its touched nets take the
# incremental route's guides. That route writes no congestion report, so
# its congestion is read from the markers that the router leaves in the
# database (category "Global route", one marker an edge, its comment
# "capacity:C usage:U overflow:O"), and the stage stops beyond 100 GCell
# edges over capacity or 3 tracks over on one. Markers of an earlier route
# are removed first.
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
global_route -end_incremental -allow_congestion
if {[dict size $touched] > $eco_incremental_limit} {
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "ECO: [dict size $touched] touched nets, over the limit of $eco_incremental_limit: $destroyed signal nets lose their wires and every net is routed globally again"
  set_global_routing_layer_adjustment M2 0.30
  set_global_routing_layer_adjustment M3 0.05
  set_global_routing_layer_adjustment M4 0.15
  set_global_routing_layer_adjustment M5 0.00
  set_global_routing_layer_adjustment M6 0.10
  set_global_routing_layer_adjustment M7 0.00
  set congestion $flow_build/reports/eco_congestion.rpt
  if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose} message]} {
    utl::error FLW 607 "The global route of the repaired netlist left overflow ($message); see $congestion."
  }
  step_done "global route"
} else {
  set over 0
  set worst_over 0
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    foreach kind [$category getMarkerCategories] {
      foreach marker [$kind getMarkers] {
        if {![regexp {overflow:\s*(\d+)} [$marker getComment] -> amount]} {
          utl::error FLW 605 "Unread congestion marker of [$kind getName]: [$marker getComment]"
        }
        incr over
        set worst_over [expr {max($worst_over, $amount)}]
        if {$over <= 10} {
          set box [$marker getBBox]
          puts [format "congestion: %s at %.2f %.2f um, %s" [$kind getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$marker getComment]]
        }
      }
    }
  }
  puts "incremental global route: $over GCell edges over capacity, worst by $worst_over tracks"
  if {$over > 100 || $worst_over > 3} {
    utl::error FLW 606 "The incremental global route left $over GCell edges over capacity (worst by $worst_over tracks)."
  }
  step_done "incremental global route"
}

# The repaired and legalized database, with its guides, is the stage's
# output, and the nets to route again are listed beside it. The route is a
# stage of its own (flow/eco_route.tcl), so that a route that stops, or a
# change of it, starts from here without the 45-minute repair.
write_db $::env(STAGE_OUTPUT)
set handle [open [file rootname $::env(STAGE_OUTPUT)].nets w]
foreach name [lsort [dict keys $touched]] { puts $handle $name }
close $handle
