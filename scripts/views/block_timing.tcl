# Usage: openroad -exit block_timing.tcl, with VIEW_CORNER, VIEW_DB,
# VIEW_SPEF, VIEW_SDC, VIEW_PINS, VIEW_FIGURES and PLATFORM_DIR.
proc fail {message} {
  puts "FAIL block_timing: $message"
  exit 1
}

foreach name {VIEW_CORNER VIEW_DB VIEW_SPEF VIEW_SDC VIEW_PINS VIEW_FIGURES PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [list $::env(VIEW_DB) $::env(VIEW_SPEF) $::env(VIEW_SDC)] {
  if {![file readable $path]} { fail "cannot read $path" }
}
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set corner $::env(VIEW_CORNER)
set platform_dir $::env(PLATFORM_DIR)

# LIBRARIES OF THE CORNER
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_64x28.lib
read_db $::env(VIEW_DB)

# CONSTRAINTS AS THE MODEL SEES THEM
# The model is written without driving cells and counts from the block's
# clock pins. The tree flag stays unset, so that the port delays refer to
# the clocks themselves and can be replaced below.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
set_clock_uncertainty 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} continue
  if {$direction eq "input"} { lappend inputs $name } else { lappend outputs $name }
}

# FIGURES
# With every port delay at 0 against one clock: setup and hold of an input
# to registers of that clock, and the clock-to-output of an output from
# registers of that clock, each from the clock's edge at its pin.
# A path under a set_max_delay gives no setup figure, so it is marked.
proc slack_of {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} { return "" }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [$path is_path_delay]]
}

proc figures {label inputs outputs} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    foreach port $inputs { set_input_delay 0 -clock $clock [get_ports $port] }
    foreach port $outputs { set_output_delay 0 -clock $clock [get_ports $port] }
    foreach port $inputs {
      foreach side {max min} kind {setup hold} {
        lassign [slack_of -from [get_ports $port] -to $clock -path_delay $side] slack exception
        if {$slack eq ""} continue
        set value [expr {$side eq "max" ? $period - $slack : -$slack}]
        lappend lines [format "%s %s %s %s %.3f" [expr {$exception ? "exception" : $label}] $port $name $kind $value]
      }
    }
    foreach port $outputs {
      foreach side {max min} kind {c2q_max c2q_min} {
        lassign [slack_of -from $clock -to [get_ports $port] -path_delay $side] slack exception
        if {$slack eq ""} continue
        set value [expr {$side eq "max" ? $period - $slack : $slack}]
        lappend lines [format "%s %s %s %s %.3f" [expr {$exception ? "exception" : $label}] $port $name $kind $value]
      }
    }
  }
  return $lines
}

set handle [open $::env(VIEW_FIGURES) w]
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  puts $handle [format "clock %s %.3f %s" [get_name $clock] [get_property $clock period] $source]
}
foreach port $inputs { puts $handle "port $port input 0" }
foreach port $outputs { puts $handle [format "port %s output %.4f" $port [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]] }

# The signed-off derates first, for the compared pins only, then none for
# every port, as the model is written without them.
set chosen_inputs {}
set chosen_outputs {}
foreach port $::env(VIEW_PINS) {
  if {$port in $inputs} {
    lappend chosen_inputs $port
  } elseif {$port in $outputs} {
    lappend chosen_outputs $port
  } else {
    fail "the block has no port $port"
  }
}
puts $handle [join [figures ocv $chosen_inputs $chosen_outputs] "\n"]
unset_timing_derate
puts $handle [join [figures figure $inputs $outputs] "\n"]
close $handle
puts "block_timing $corner: [llength $inputs] inputs and [llength $outputs] outputs written to $::env(VIEW_FIGURES)"
