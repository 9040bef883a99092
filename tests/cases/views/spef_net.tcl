# Usage: tclsh spef_net.tcl GOOD_SPEF BAD_SPEF
# Renames the first net of the name map, which the netlist then lacks.
lassign $argv good bad
set input [open $good]
set output [open $bad w]
set renamed 0
while {[gets $input line] >= 0} {
  if {!$renamed && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    set line "$index ${name}_missing"
    set renamed 1
  }
  puts $output $line
}
close $input
close $output
if {!$renamed} {
  puts "no name map in $good"
  exit 1
}
puts "renamed $name in $bad"
