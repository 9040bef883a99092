# Usage: tclsh sdc_pin.tcl GOOD_SDC BAD_SDC
# Points the first reference pin at a register that the netlist lacks.
lassign $argv good bad
set handle [open $good]
set text [read $handle]
close $handle
if {![regexp -indices {\-reference_pin \[get_pins \{([^/]+)/} $text -> cell]} {
  puts "no reference pin in $good"
  exit 1
}
set text [string replace $text [lindex $cell 1] [lindex $cell 1] "[string index $text [lindex $cell 1]]_missing"]
set handle [open $bad w]
puts -nonewline $handle $text
close $handle
puts "reference register renamed in $bad"
