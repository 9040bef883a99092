# Usage: tclsh liberty_arc.tcl shift|drop GOOD_LIB BAD_LIB
# shift: the setup of rx_upd_grad[0] 30 ps later; drop: no hold arc for cfg_wdata[0].
lassign $argv mode good bad
set handle [open $good]
set text [read $handle]
close $handle

# The timing group of one arc, from "timing() {" to its closing brace.
proc arc_range {text pin type} {
  set start [string first "pin(\"$pin\") \{" $text]
  set at [string first "timing_type : $type;" $text $start]
  set from [string last "timing() \{" $text $at]
  if {$start < 0 || $at < 0 || $from < $start} { return {} }
  set depth 0
  for {set to $from} {$to < [string length $text]} {incr to} {
    switch -- [string index $text $to] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return [list $from $to] } }
    }
  }
  return {}
}

switch -- $mode {
  shift {
    set range [arc_range $text {rx_upd_grad[0]} setup_rising]
    if {$range eq ""} { puts "no setup arc for rx_upd_grad\[0\] in $good"; exit 1 }
    set arc [string range $text {*}$range]
    set shifted [regsub -all {values\("([-0-9.]+)"\)} $arc {values("[format %.5f [expr {\1 + 30.0}]]")}]
    set text [string replace $text {*}$range [subst -novariables -nobackslashes $shifted]]
    puts "setup of rx_upd_grad\[0\] 30 ps later in $bad"
  }
  drop {
    set range [arc_range $text {cfg_wdata[0]} hold_rising]
    if {$range eq ""} { puts "no hold arc for cfg_wdata\[0\] in $good"; exit 1 }
    set text [string replace $text {*}$range ""]
    puts "hold arc of cfg_wdata\[0\] removed in $bad"
  }
  default {
    puts "unknown mode $mode"
    exit 1
  }
}
set handle [open $bad w]
puts -nonewline $handle $text
close $handle
