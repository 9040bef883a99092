#!/usr/bin/env tclsh
# Usage: swap_scan_inputs.tcl NETLIST CHAIN_REPORT BAD_NETLIST
# Swaps the scan inputs of the 10th and 30th flops of chain 0, which cuts
# a loop of 20 flops out of the chain.

lassign $argv netlist report bad

set handle [open $report]
set flops {}
set chain ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {$chain eq "0" && [regexp {^  (\S+) (clk|cfg_clk)$} $line -> name]} {
    lappend flops [string map {\\ {}} $name]
  }
}
close $handle
if {[llength $flops] < 31} {
  puts "chain 0 has only [llength $flops] flops"
  exit 1
}

set handle [open $netlist]
set text [read $handle]
close $handle

proc scan_input {text name} {
  set start [string first "\\$name " $text]
  if {$start < 0} { set start [string first " $name (" $text] }
  if {$start < 0} { error "instance $name not found" }
  set end [string first ");" $text $start]
  set pin [string first ".SI(" $text $start]
  if {$pin < 0 || $pin > $end} { error "instance $name has no SI connection" }
  set close [string first ")" $text [expr {$pin + 4}]]
  # A net with an escaped name ends in a space before the parenthesis.
  return [list [expr {$pin + 4}] [expr {$close - 1}]]
}

lassign [scan_input $text [lindex $flops 10]] first_start first_end
lassign [scan_input $text [lindex $flops 30]] second_start second_end
set first_net [string range $text $first_start $first_end]
set second_net [string range $text $second_start $second_end]
if {$first_start > $second_start} {
  set text [string replace $text $first_start $first_end $second_net]
  set text [string replace $text $second_start $second_end $first_net]
} else {
  set text [string replace $text $second_start $second_end $first_net]
  set text [string replace $text $first_start $first_end $second_net]
}

file mkdir [file dirname $bad]
set handle [open $bad w]
puts -nonewline $handle $text
close $handle
puts "swapped SI of [lindex $flops 10] ($first_net) and [lindex $flops 30] ($second_net) into $bad"
