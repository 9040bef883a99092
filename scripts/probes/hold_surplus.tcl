# Usage: env FLOW_BUILD=... PLATFORM_DIR=... DONT_USE_CELLS=... FUNC_SDC=constraints/func.sdc
#        STAGE_INPUT=<routed .odb with its .spef beside it> PROBE_OUT=<file>
#        openroad -threads 2 -no_init -exit scripts/probes/hold_surplus.tcl
# Probe, not a check: how much hold each hold buffer buys that the routed
# timing does not need. For every hold buffer (an instance named hold<N>,
# as the resizer's hold repair names them) it writes one line:
#   name  driver  slack_SS  delay_SS  slack_FF  delay_FF
# where slack is the worst hold slack through the buffer's output at the
# corner, delay the buffer's own input-to-output delay on that worst path,
# and driver the hold buffer that drives its input, or "-". The slacks are
# the mode's (FUNC_SDC); run it once per mode and join the files with
# scripts/probes/hold_surplus.py. A buffer whose slack exceeds its delay at
# every corner and mode could go without a hold miss, if no other buffer
# on its paths went too; the join says how it treats chains.
source flow/corners.tcl
source flow/rvt.tcl

foreach name {STAGE_INPUT PROBE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL hold_surplus: $name is not set"
    exit 1
  }
}
set spef [file rootname $::env(STAGE_INPUT)].spef
if {![file readable $spef]} {
  puts "FAIL hold_surplus: cannot read $spef"
  exit 1
}
read_spef -corner slow $spef
read_spef -corner fast $spef
read_constraints "read_spef -corner slow $spef; read_spef -corner fast $spef"

set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend buffers $inst }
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
  set paths [find_timing_paths -corner $corner -path_delay min -through [get_pins $out] -group_path_count 1]
  if {[llength $paths] == 0} { return [list "-" "-"] }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set at_in ""
  set at_out ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq $in} { set at_in [get_property $point arrival] }
    if {$pin eq $out} { set at_out [get_property $point arrival] }
  }
  if {$at_in eq "" || $at_out eq ""} {
    puts "FAIL hold_surplus: the worst path through $out does not pass $in"
    exit 1
  }
  return [list [format %.2f [sta::time_sta_ui $slack]] [format %.2f [sta::time_sta_ui [expr {$at_out - $at_in}]]]]
}

set handle [open $::env(PROBE_OUT) w]
puts $handle "# Written by scripts/probes/hold_surplus.tcl from $::env(STAGE_INPUT), constraints $::env(FUNC_SDC)"
puts $handle "# name driver slack_SS delay_SS slack_FF delay_FF (ps)"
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
  puts $handle [join [concat [list [$inst getName] $driver] [through $inst slow] [through $inst fast]] " "]
  incr done
  if {$done % 250 == 0} { puts "hold_surplus: $done of [llength $buffers]" }
}
close $handle
puts "hold_surplus: $done hold buffers written to $::env(PROBE_OUT)"
