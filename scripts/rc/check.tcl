# Usage: RC_MODE=estimate|placement|extracted|extract RC_LABEL=name RC_WORK=folder [RC_WIRE_RC=build/rc/wire_rc.tcl] [RC_SPEF=file]
#        [RC_CLOCK_SPEF=extracted.spef] [RC_ENDPOINTS=endpoints_extracted.tsv]
#        STAGE_INPUT=... plus the variables of flow/corners.tcl; openroad -exit scripts/rc/check.tcl
proc fail {detail} {
  puts "ERROR check: $detail"
  exit 1
}

foreach name {RC_MODE RC_LABEL RC_WORK STAGE_INPUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(RC_MODE)
set label $::env(RC_LABEL)
set work $::env(RC_WORK)
if {$mode ni {estimate placement extracted extract}} {
  fail "unknown mode $mode"
}

source flow/corners.tcl
if {[info exists ::env(RC_WIRE_RC)]} {
  source $::env(RC_WIRE_RC)
}

# EXTRACTION
# Extraction must not depend on the wire values: with them loaded, the
# routed database is extracted again and compared net by net with RC_SPEF.
if {$mode eq "extract"} {
  if {![info exists ::env(RC_SPEF)] || ![file exists $::env(RC_SPEF)]} {
    fail "no SPEF to compare with"
  }
  source [file join [file dirname [info script]] spef.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $work/extract_$label.spef
  spef_read $::env(RC_SPEF) old_c old_r old_coupling old_sinks
  spef_read $work/extract_$label.spef new_c new_r new_coupling new_sinks
  set changed 0
  foreach net [array names old_c] {
    if {![info exists new_c($net)] || abs($new_c($net) - $old_c($net)) > 1e-3 * $old_c($net) + 1e-6
        || abs($new_r($net) - $old_r($net)) > 1e-3 * $old_r($net) + 1e-6} {
      incr changed
    }
  }
  file delete $work/extract_$label.spef
  if {$changed > 0} {
    fail "$label: $changed of [array size old_c] nets extract differently from $::env(RC_SPEF)"
  }
  puts "$label: all [array size old_c] nets extract as in $::env(RC_SPEF)"
  exit 0
}

# PARASITICS
if {$mode eq "estimate"} {
  if {![grt::have_routes]} {
    fail "$::env(STAGE_INPUT) has no global routes"
  }
  if {[info exists ::env(RC_CLOCK_SPEF)]} {
    # The clock nets take their extracted parasitics, and every other net
    # the estimate's, to separate the data paths from the clock trees.
    source [file join [file dirname [info script]] spef.tcl]
    estimate_parasitics -global_routing -spef_file $work/estimate_$label.spef
    set clocks {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "CLOCK"} { lappend clocks [string map {\\ {}} [$net getName]] }
    }
    set merged $work/merged_$label.spef
    set replaced [spef_merge $work/estimate_${label}_slow.spef $::env(RC_CLOCK_SPEF) $clocks $merged]
    puts "clock nets from $::env(RC_CLOCK_SPEF): $replaced of [llength $clocks]"
    if {$replaced != [llength $clocks]} {
      fail "not every clock net was found in $::env(RC_CLOCK_SPEF)"
    }
    read_spef -corner slow $merged
    read_spef -corner fast $merged
    file delete $work/estimate_${label}_slow.spef $work/estimate_${label}_fast.spef $merged
  } else {
    estimate_parasitics -global_routing
  }
} elseif {$mode eq "placement"} {
  estimate_parasitics -placement
} else {
  if {![info exists ::env(RC_SPEF)] || ![file exists $::env(RC_SPEF)]} {
    fail "no SPEF for the extracted mode"
  }
  read_spef -corner slow $::env(RC_SPEF)
  read_spef -corner fast $::env(RC_SPEF)
}
report_parasitic_annotation

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $setup $tns $hold]

# CLOCK ARRIVAL
set handle [open $work/clock_$label.tsv w]
foreach pin [all_registers -clock_pins -clock clk] {
  puts $handle [format "%s\t%.2f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $handle

# ENDPOINT SLACK
set handle [open $work/slack_$label.tsv w]
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e6} continue
  puts $handle [format "%s\t%.2f" [get_full_name $pin] $slack]
}
close $handle

# WORST ENDPOINTS
# The extracted run lists its failing endpoints, and an estimate times the
# same ones. A search frees the paths of the one before, so each is written
# at once.
proc write_paths {handle paths} {
  foreach path $paths {
    puts $handle [format "%s\t%s\t%.2f\t%.2f" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack] [sta::time_sta_ui [$path data_arrival_time]]]
  }
}

set handle [open $work/endpoints_$label.tsv w]
if {$mode eq "extracted"} {
  write_paths $handle [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack -slack_max 0]
} else {
  if {![info exists ::env(RC_ENDPOINTS)] || ![file exists $::env(RC_ENDPOINTS)]} {
    fail "no endpoint list for the estimate"
  }
  set list [open $::env(RC_ENDPOINTS)]
  foreach line [split [read $list] "\n"] {
    if {$line eq ""} continue
    set pin [sta::find_pin [lindex [split $line "\t"] 1]]
    if {$pin eq "NULL"} {
      fail "no pin [lindex [split $line "\t"] 1]"
    }
    write_paths $handle [find_timing_paths -path_delay max -to $pin]
  }
  close $list
}
close $handle

# AGAINST EXTRACTION
# Endpoints where either the estimate or the extraction has less than
# 100 ps, so that neither side picks them.
proc read_table {path} {
  set values [dict create]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] >= 2} { dict set values [lindex $fields 0] [lindex $fields end] }
  }
  close $handle
  return $values
}

proc spread {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0.0 0.0]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + ($value - $mean) ** 2}] }
  return [list $count $mean [expr {sqrt($sum / $count)}]]
}

if {$mode ne "extracted" && [file exists $work/slack_extracted.tsv] && [file exists $work/clock_extracted.tsv]} {
  set extracted [read_table $work/slack_extracted.tsv]
  set estimated [read_table $work/slack_$label.tsv]
  set differences {}
  dict for {pin slack} $extracted {
    if {![dict exists $estimated $pin]} continue
    set other [dict get $estimated $pin]
    if {min($slack, $other) < 100.0} { lappend differences [expr {$other - $slack}] }
  }
  lassign [spread $differences] count mean deviation
  puts [format "%s against extraction: %d endpoints under 100 ps, estimated minus extracted slack %.1f ps mean, %.1f ps deviation" \
    $label $count $mean $deviation]
  set extracted [read_table $work/clock_extracted.tsv]
  set estimated [read_table $work/clock_$label.tsv]
  set differences {}
  dict for {pin arrival} $extracted {
    if {[dict exists $estimated $pin]} { lappend differences [expr {[dict get $estimated $pin] - $arrival}] }
  }
  lassign [spread $differences] count mean deviation
  puts [format "%s against extraction: clock arrival at %d registers %.1f ps later, %.1f ps deviation" $label $count $mean $deviation]
}
set handle [open $work/endpoints_$label.tsv]
foreach line [lrange [split [read $handle] "\n"] 0 4] {
  lassign [split $line "\t"] start end slack
  puts [format "%s: %.1f ps at %s from %s" $label $slack $end $start]
}
close $handle

# WORST PATH
set handle [open $work/endpoints_$label.tsv]
set worst [lindex [split [gets $handle] "\t"] 1]
close $handle
report_checks -path_delay max -to [sta::find_pin $worst] -format full_clock_expanded -fields {cap slew fanout} -digits 1
