# Usage: tclsh cover_pin.tcl GOOD_LEF BAD_LEF
# Lays an M4 obstruction over the shape of rx_upd_grad[0] at the west edge.
lassign $argv good bad
set handle [open $good]
set text [read $handle]
close $handle
if {![regexp {PIN rx_upd_grad\[0\].*?LAYER M4 ;\s*RECT\s+([^;]+);} $text -> rect]} {
  puts "no M4 shape for rx_upd_grad\[0\] in $good"
  exit 1
}
set start [string first "\n  OBS\n" $text]
set layer [string first "    LAYER M4 ;\n" $text $start]
if {$start < 0 || $layer < 0} {
  puts "no M4 obstruction in $good"
  exit 1
}
set at [expr {$layer + [string length "    LAYER M4 ;\n"]}]
set text "[string range $text 0 [expr {$at - 1}]]      RECT [string trim $rect] ;\n[string range $text $at end]"
set handle [open $bad w]
puts -nonewline $handle $text
close $handle
puts "covered rx_upd_grad\[0\] at [string trim $rect] in $bad"
