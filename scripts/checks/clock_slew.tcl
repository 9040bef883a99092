# Usage: CHECK_DB=final.odb CHECK_SPEF=SS.spef CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=constraints/func.sdc
#        CHECK_WORK=folder PLATFORM_DIR=... openroad -exit scripts/checks/clock_slew.tcl
proc fail {detail} {
  global label
  puts "FAIL clock_slew $label: $detail"
  exit 1
}

set label "?"
foreach name {CHECK_DB CHECK_SPEF CHECK_SDC CHECK_WORK PLATFORM_DIR CHECK_CORNER CHECK_MODE} {
  if {![info exists ::env($name)] || ($name ni {CHECK_CORNER CHECK_MODE} && ![file exists $::env($name)])} {
    fail "[expr {[info exists ::env($name)] ? $::env($name) : $name}] does not exist"
  }
}
set corner $::env(CHECK_CORNER)
set label "$::env(CHECK_MODE) $corner"
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}

# ONE CORNER, ONE MODE
set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_64x28.lib
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "cannot read $::env(CHECK_SDC): $message"
}
set_propagated_clock [all_clocks]

# LIMITS
# The SDC as read is written back, so that a limit set through a variable
# or a sourced file is seen too.
set written [file join $::env(CHECK_WORK) clock_slew_$::env(CHECK_MODE)_$corner.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set limits [dict create]
foreach line [split [read $handle] "\n"] {
  if {![string match "set_max_transition*" $line] || ![string match "*-clock_path*" $line]} continue
  if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s+(?:-\S+\s+)*\[get_clocks \{?([^\]\}]+)\}?\]} $line -> value clocks]} {
    fail "unread limit: $line"
  }
  foreach clock $clocks {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} { dict set limits $clock $value }
  }
}
close $handle
if {[dict size $limits] == 0} {
  fail "$::env(CHECK_SDC) sets no clock-path slew limit"
}

if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
  fail "cannot read $::env(CHECK_SPEF): $message"
}

# Every net of the tree must be annotated. A SPEF of another netlist leaves
# nets out with only a warning, and their slews are then read without wires.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^ (\S+)$} $line -> pin]} {
    dict set unannotated $pin 1
  } elseif {$line ne "" && ![regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    fail "unread annotation report line: $line"
  }
}

# CLOCK TREE PINS
# From each clock's source through buffers, inverters, gates and muxes to
# the clock pins of registers, latches and macros.
set block [ord::get_db_block]
set worst [dict create]
set reached [dict create]
set over {}
set measured 0
dict for {clock limit} $limits {
  set source [get_property [get_clocks $clock] sources]
  if {[llength $source] == 0} { fail "clock $clock has no source" }
  set queue {}
  foreach pin $source {
    set bterm [$block findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} { fail "clock $clock comes from [get_full_name $pin], not from a port" }
    lappend queue [$bterm getNet]
  }
  set seen [dict create]
  set pins {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ASYNC)} [$master getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  foreach name [lsort -unique $pins] {
    set pin [get_pins [string map {\\ {}} $name]]
    if {[llength $pin] != 1} { fail "pin $name not found in timing" }
    set slew [get_property $pin slew_max]
    incr measured
    if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $slew [get_full_name $pin]]
    }
    if {$slew > $limit} {
      lappend over [format "%s %.1f ps" [get_full_name $pin] $slew]
    }
    if {[dict exists $unannotated [get_full_name $pin]]} {
      fail "[get_full_name $pin] drives a net that $::env(CHECK_SPEF) does not annotate"
    }
    dict set reached [get_full_name $pin] 1
  }

  # Every register clock pin that the timer sees on this clock must have
  # been reached, or the walk above stopped short of part of the tree.
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![dict exists $reached [get_full_name $pin]]} {
      fail "clock $clock reaches [get_full_name $pin], which the clock-tree walk missed"
    }
  }
}

set summary {}
dict for {clock entry} $worst {
  lassign $entry slew pin
  lappend summary [format "%s worst %.1f ps at %s (limit %s ps)" $clock $slew $pin [dict get $limits $clock]]
}
if {[llength $over] > 0} {
  fail "[llength $over] of $measured clock-tree pins over the limit: [join [lrange $over 0 4] {; }]; [join $summary {; }]"
}
puts "PASS clock_slew $label: $measured clock-tree pins, [join $summary {; }]"
