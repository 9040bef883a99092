source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Reset synchronizers and synchronizer first stages stay out of the chains.
set excluded_patterns {*u_request_sync*stage_first* *u_ack_sync*stage_first* *u_core_reset* *u_cfg_reset*}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Walks from a clock pin back through buffers and clock gates to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 201 "Clock of [$inst getName] passes through $master, which the stitching does not follow."
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# SCAN FLOPS
set flops {}
set excluded {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set keep 1
  foreach pattern $excluded_patterns {
    if {[string match $pattern $name]} { set keep 0 }
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {!$keep} {
    lappend excluded [list $name $clock]
    continue
  }
  if {$clock ni {clk cfg_clk}} {
    utl::error FLW 202 "Scan flop $name is clocked from '$clock', not from clk or cfg_clk."
  }
  lassign [centre $inst] x y
  lappend flops [list $inst $x $y $clock]
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 203 "Only $total scan flops found."
}

# An excluded scan flop keeps its function in shift: its scan input takes its own data input.
foreach entry $excluded {
  set inst [$block findInst [lindex $entry 0]]
  set si [$inst findITerm SI]
  if {[$si getNet] eq "NULL"} { $si connect [[$inst findITerm D] getNet] }
}

# BANDS
# The clk flops fill eight vertical bands, west to east. Each chain runs
# north on its band's west half and back south on its east half, so that it
# starts and ends at the south edge with the scan pins. The cfg_clk flops
# lie along the south edge and lead the last chain, west to east, so that
# one lockup latch serves the whole block and every chain has the same
# length within one flop.
set register_chain [expr {$chain_count - 1}]
set register_flops {}
set core_flops {}
foreach entry $flops {
  if {[lindex $entry 3] eq "cfg_clk"} {
    lappend register_flops $entry
  } else {
    lappend core_flops $entry
  }
}
set by_x [lsort -real -index 1 $core_flops]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set lead {}
  if {$chain == $register_chain} {
    set lead [lsort -real -index 1 $register_flops]
    set size [expr {$size - [llength $lead]}]
    if {$size < 0} { utl::error FLW 206 "[llength $lead] cfg_clk flops do not fit into one chain." }
  }
  set band [lrange $by_x $first [expr {$first + $size - 1}]]
  incr first $size

  set half [expr {[llength $band] / 2}]
  set north [lsort -real -index 2 [lrange $band 0 [expr {$half - 1}]]]
  set south [lsort -real -decreasing -index 2 [lrange $band $half end]]
  lappend chains [concat $lead $north $south]
}

# STITCHING
# The input port's own buffer, if it has one, feeds the chain.
proc scan_port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffered [[$inst findITerm Y] getNet]
      if {$buffered ne "NULL"} { return $buffered }
    }
  }
  return $net
}

# The output port reaches its tie cell through the port buffer. The
# buffer's input leaves the tie, and the tie goes once it drives nothing.
proc release_tie {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 205 "Port $port does not reach a tie cell through buffers."
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set source [driver_of $net]
    if {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
      $input disconnect
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$source getInst]
        odb::dbNet_destroy $net
      }
      return $input
    }
  }
}

set report [open $flow_build/reports/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [scan_port_net scan_in\[$chain\]]
  set previous_clock ""
  set previous_inst ""
  set names {}
  foreach entry [lindex $chains $chain] {
    lassign $entry inst x y clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      # Lockup latch, open while the launching clock is low.
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      set origin [$previous_inst getLocation]
      $latch setLocation [lindex $origin 0] [lindex $origin 1]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set latched [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $latched
      set previous $latched
      lappend names "[$latch getName] (lockup, $previous_clock to $clock)"
      incr lockups
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_[llength $names]]
      [$inst findITerm QN] connect $previous
    }
    set previous_clock $clock
    set previous_inst $inst
    lappend names "[$inst getName] $clock"
  }

  [release_tie scan_out\[$chain\]] connect $previous

  set length [llength [lindex $chains $chain]]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length inverted [expr {$length % 2}]"
  foreach name $names { puts $report "  $name" }
  puts [format "chain %d: %d flops, last %s" $chain $length [lindex $names end]]
}
puts $report "excluded [llength $excluded]"
foreach entry $excluded { puts $report "  [lindex $entry 0] [lindex $entry 1]" }
close $report
puts "stitched $total flops into $chain_count chains with $lockups lockup latches, left out [llength $excluded]"

global_connect

write_db $::env(STAGE_OUTPUT)
