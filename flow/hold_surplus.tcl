# Stage helper of the hold trim (flow/hold_trim.sh), in a session of its
# own: how much hold each hold buffer buys that the routed timing does not
# need. For every hold buffer (an instance named hold<N>, as the resizer's
# hold repair names them) it writes one line:
#   name  driver  slack_SS  delay_SS  slack_FF  delay_FF
#   start_FF  end_FF  start_arrival_FF  arrival_FF  required_FF
# where slack is the worst hold slack through the buffer's output at the
# corner, delay the buffer's own input-to-output delay on that worst path,
# and driver the hold buffer that drives its input, or "-". The slacks are
# the mode's (FUNC_SDC); the stage runs it once per mode and joins the files
# with flow/hold_surplus.py. A buffer whose slack exceeds its delay at every
# corner and mode could go without a hold miss, if no other buffer on its
# paths went too; the join says how it treats chains.
# Environment: STAGE_INPUT (routed database), HOLD_SPEF (its extraction;
# by default the .spef beside it), HOLD_OUT (the file to write), and
# HOLD_PART and HOLD_PARTS: the session takes the buffers whose position in
# the database's instance list, counted over hold buffers only, is
# HOLD_PART modulo HOLD_PARTS, so that the stage can run parts side by side.
# The searches here run -through each buffer's output, which leaves its pins
# constrained, so that the resizer would then refuse to remove the buffer
# (RSZ-0097): this session removes nothing.
source flow/corners.tcl
source flow/rvt.tcl

foreach name {STAGE_INPUT HOLD_OUT HOLD_PART HOLD_PARTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL hold_surplus: $name is not set"
    exit 1
  }
}
# PARASITICS
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  set spef $::env(HOLD_SPEF)
} else {
  set spef [file rootname $::env(STAGE_INPUT)].spef
}
if {![file readable $spef]} {
  puts "FAIL hold_surplus: cannot read $spef"
  exit 1
}
read_spef -corner slow $spef
read_spef -corner fast $spef
read_constraints "read_spef -corner slow $spef; read_spef -corner fast $spef"
set parasitics $spef
set part $::env(HOLD_PART)
set parts $::env(HOLD_PARTS)
if {![string is integer -strict $part] || ![string is integer -strict $parts] || $parts < 1 || $part < 0 || $part >= $parts} {
  puts "FAIL hold_surplus: part $part of $parts"
  exit 1
}

set block [ord::get_db_block]
set buffers {}
set position 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  if {$position % $parts == $part} { lappend buffers $inst }
  incr position
}
if {[llength $buffers] == 0} {
  puts "FAIL hold_surplus: no hold buffer in $::env(STAGE_INPUT)"
  exit 1
}

# Worst hold path through the buffer's output at one corner: its slack and
# the arrival step from the buffer's input pin to its output pin.
proc through {inst corner} {
  set name [$inst getName]
  set out ""
  set in ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out "$name/[[$iterm getMTerm] getName]" }
    if {[$iterm isInputSignal]} { set in "$name/[[$iterm getMTerm] getName]" }
  }
  if {$out eq "" || $in eq ""} {
    puts "FAIL hold_surplus: $name has no input or output pin"
    exit 1
  }
  set paths [find_timing_paths -corner $corner -path_delay min -through [get_pins $out] -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { return [list "-" "-" "-" "-" "-" "-" "-"] }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set at_in ""
  set at_out ""
  set first ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$first eq ""} { set first [list $pin $arrival] }
    if {$pin eq $in} { set at_in $arrival }
    if {$pin eq $out} { set at_out $arrival }
    set last [list $pin $arrival]
  }
  if {$at_in eq "" || $at_out eq ""} {
    puts "FAIL hold_surplus: the worst path through $out does not pass $in"
    exit 1
  }
  # The properties read in the user time unit already (ps with this kit).
  # The first point is the start (a register's clock pin, at its clock
  # arrival, or an input port), the last the end; the required time of a
  # hold check is the arrival less the slack.
  set arrival [lindex $last 1]
  return [list [format %.2f $slack] [format %.2f [expr {$at_out - $at_in}]] \
    [lindex $first 0] [lindex $last 0] [format %.2f [lindex $first 1]] [format %.2f $arrival] \
    [format %.2f [expr {$arrival - $slack}]]]
}

set handle [open $::env(HOLD_OUT) w]
puts $handle "# Written by flow/hold_surplus.tcl from $::env(STAGE_INPUT), parasitics $parasitics, constraints $::env(FUNC_SDC), part $part of $parts"
puts $handle "# name driver slack_SS delay_SS slack_FF delay_FF start_FF end_FF start_arrival_FF arrival_FF required_FF (ps)"
set done 0
foreach inst $buffers {
  set driver "-"
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^hold[0-9]+$} [[$other getInst] getName]]} {
        set driver [[$other getInst] getName]
      }
    }
  }
  set slow [through $inst slow]
  set fast [through $inst fast]
  puts $handle [join [concat [list [$inst getName] $driver] [lrange $slow 0 1] [lrange $fast 0 1] [lrange $fast 2 end]] " "]
  incr done
  if {$done % 250 == 0} { puts "hold_surplus: $done of [llength $buffers]" }
}
close $handle
puts "hold_surplus: $done hold buffers written to $::env(HOLD_OUT)"
