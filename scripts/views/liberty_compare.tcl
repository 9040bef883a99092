# Usage: sta -exit liberty_compare.tcl, with VIEW_CORNER, VIEW_LIB,
# VIEW_FIGURES, VIEW_PINS, VIEW_STAMP, VIEW_CHECK_TOLERANCE,
# VIEW_OUTPUT_TOLERANCE, VIEW_WORK and VIEW_TABLE.
proc fail {message} {
  puts "FAIL liberty_compare $::corner: $message"
  exit 1
}

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "?"}]
foreach name {VIEW_CORNER VIEW_LIB VIEW_FIGURES VIEW_PINS VIEW_STAMP VIEW_CHECK_TOLERANCE VIEW_OUTPUT_TOLERANCE
              VIEW_WORK VIEW_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [list $::env(VIEW_LIB) $::env(VIEW_FIGURES)] {
  if {![file readable $path]} { fail "cannot read $path" }
}
set tolerances [dict create setup $::env(VIEW_CHECK_TOLERANCE) hold $::env(VIEW_CHECK_TOLERANCE) \
  c2q_max $::env(VIEW_OUTPUT_TOLERANCE)]

# MODEL
set handle [open $::env(VIEW_LIB)]
set head [read $handle 4096]
close $handle
if {![regexp {comment\s*:\s*"([^"]*)"} $head -> comment] || [string first $::env(VIEW_STAMP) $comment] < 0} {
  fail "$::env(VIEW_LIB) does not name $::env(VIEW_STAMP) in its comment"
}
if {[catch {read_liberty $::env(VIEW_LIB)} error]} { fail "read_liberty stopped: $error" }
set cell [get_lib_cells -quiet */mahseer_are]
if {[llength $cell] != 1} { fail "$::env(VIEW_LIB) has no cell mahseer_are" }

# BLOCK FIGURES
set clocks [dict create]
set ports [dict create]
set block [dict create]
set ocv [dict create]
set exceptions [dict create]
set handle [open $::env(VIEW_FIGURES)]
foreach line [split [read -nonewline $handle] "\n"] {
  if {[regexp {^clock (\S+) (\S+) (\S+)$} $line -> name period source]} {
    dict set clocks $name [list $period $source]
    dict set ports $source [list input 0]
  } elseif {[regexp {^port (\S+) (input|output) (\S+)$} $line -> name direction load]} {
    dict set ports $name [list $direction $load]
  } elseif {[regexp {^figure (\S+) (\S+) (\S+) (\S+)$} $line -> port clock kind value]} {
    dict set block [list $port $clock $kind] $value
  } elseif {[regexp {^ocv (\S+) (\S+) (\S+) (\S+)$} $line -> port clock kind value]} {
    dict set ocv [list $port $clock $kind] $value
  } elseif {[regexp {^exception (\S+) (\S+) (\S+) (\S+)$} $line -> port clock kind value]} {
    dict set exceptions [list $port $clock $kind] $value
  } elseif {$line ne ""} {
    fail "unread line in $::env(VIEW_FIGURES): $line"
  }
}
close $handle
if {[dict size $clocks] == 0 || [dict size $ports] == 0 || [dict size $block] == 0} {
  fail "$::env(VIEW_FIGURES) holds no clocks, ports or figures"
}

# PINS
set missing {}
foreach name [dict keys $ports] {
  if {[$cell find_liberty_port $name] eq "NULL"} { lappend missing $name }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] of the block's ports are no pin of the model, first [lrange $missing 0 4]"
}

# WRAPPER
# One instance of the model, each pin on a port of the same name.
set buses [dict create]
set directions [dict create]
dict for {name entry} $ports {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base [lindex $entry 0]
  } else {
    dict set buses $name {}
    dict set directions $name [lindex $entry 0]
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $directions $base] $range$base;"
  lappend connections ".$base\($base\)"
}
file mkdir $::env(VIEW_WORK)
set wrapper $::env(VIEW_WORK)/model_$corner.v
set handle [open $wrapper w]
puts $handle "module model_top ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  mahseer_are u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
if {[catch {read_verilog $wrapper; link_design model_top} error] || [llength [get_cells -quiet u_block]] != 1} {
  fail "the wrapper does not link against the model: $error"
}

# FIGURES OF THE MODEL
# The model's clock-tree arcs give the latency at the block's clock pins.
set sources {}
dict for {name entry} $clocks {
  lassign $entry period source
  create_clock -name $name -period $period [get_ports $source]
  lappend sources $source
}
set_propagated_clock [all_clocks]
set inputs {}
set outputs {}
dict for {name entry} $ports {
  lassign $entry direction load
  if {$name in $sources} continue
  if {$direction eq "input"} {
    lappend inputs $name
  } else {
    lappend outputs $name
    set_load $load [get_ports $name]
  }
}

proc slack_of {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} { return "" }
  return [get_property [lindex $paths 0] slack]
}

set model [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  foreach port $inputs { set_input_delay 0 -clock $clock [get_ports $port] }
  foreach port $outputs { set_output_delay 0 -clock $clock [get_ports $port] }
  foreach port $inputs {
    set late [slack_of -from [get_ports $port] -to $clock -path_delay max]
    set early [slack_of -from [get_ports $port] -to $clock -path_delay min]
    if {$late ne ""} { dict set model [list $port $name setup] [expr {$period - $late}] }
    if {$early ne ""} { dict set model [list $port $name hold] [expr {-$early}] }
  }
  foreach port $outputs {
    set late [slack_of -from $clock -to [get_ports $port] -path_delay max]
    set early [slack_of -from $clock -to [get_ports $port] -path_delay min]
    if {$late ne ""} { dict set model [list $port $name c2q_max] [expr {$period - $late}] }
    if {$early ne ""} { dict set model [list $port $name c2q_min] $early }
  }
}

# COMPARISON
# The model has one table for each output, taken from its latest path, so
# the earliest clock-to-output is shown and not judged. Nor is a path that
# the SDC bounds with set_max_delay, which no model arc can carry.
set judged [dict keys $tolerances]
set absent {}
set extra {}
set over {}
set worst [dict create setup 0.0 hold 0.0 c2q_max 0.0]
dict for {key value} $block {
  if {[lindex $key 2] ni $judged} continue
  if {![dict exists $model $key]} {
    lappend absent [join $key " "]
    continue
  }
  set difference [expr {[dict get $model $key] - $value}]
  set kind [lindex $key 2]
  if {abs($difference) > abs([dict get $worst $kind])} { dict set worst $kind $difference }
  if {abs($difference) > [dict get $tolerances $kind]} {
    lappend over [format "%s %+.1f ps" [join $key " "] $difference]
  }
}
dict for {key value} $model {
  if {[lindex $key 2] in $judged && ![dict exists $block $key] && ![dict exists $exceptions $key]} {
    lappend extra [join $key " "]
  }
}

set table [open $::env(VIEW_TABLE) w]
foreach port $::env(VIEW_PINS) {
  set keys {}
  foreach key [lsort [dict keys $block]] {
    if {[lindex $key 0] eq $port} { lappend keys $key }
  }
  if {[llength $keys] == 0} { fail "the block has no figure for $port" }
  foreach key $keys {
    set model_value [expr {[dict exists $model $key] ? [format "%.1f" [dict get $model $key]] : "none"}]
    set difference [expr {[dict exists $model $key] ? [format "%+.1f" [expr {[dict get $model $key] - [dict get $block $key]}]] : "-"}]
    set with_ocv [expr {[dict exists $ocv $key] ? [format "%.1f" [dict get $ocv $key]] : "-"}]
    set ocv_difference [expr {[dict exists $ocv $key] && [dict exists $model $key] ?
                              [format "%+.1f" [expr {[dict get $model $key] - [dict get $ocv $key]}]] : "-"}]
    set line [format "%-3s %-16s %-8s %-8s model %8s  block %8.1f  difference %6s  block with OCV %8s  difference %6s" \
      $corner $port [lindex $key 1] [lindex $key 2] $model_value [dict get $block $key] $difference $with_ocv $ocv_difference]
    puts $table $line
    puts $line
  }
}
close $table

set count 0
foreach key [dict keys $block] {
  if {[lindex $key 2] in $judged} { incr count }
}
if {[llength $absent] > 0} {
  fail "[llength $absent] of $count arcs of the block are missing from the model, first [lrange $absent 0 2]"
}
if {[llength $extra] > 0} {
  fail "the model has [llength $extra] arcs that the block does not time, first [lrange $extra 0 2]"
}
if {[llength $over] > 0} {
  fail "[llength $over] of $count arcs differ from the block by more than their tolerance, first [lrange $over 0 2]"
}
puts [format "PASS liberty_compare %s: %d arcs of %d pins agree with the block; worst setup %+.2f, hold %+.2f (tolerance %s ps), clock-to-output %+.2f ps (tolerance %s ps); %d under set_max_delay not compared" \
  $corner $count [dict size $ports] [dict get $worst setup] [dict get $worst hold] $::env(VIEW_CHECK_TOLERANCE) \
  [dict get $worst c2q_max] $::env(VIEW_OUTPUT_TOLERANCE) [dict size $exceptions]]
