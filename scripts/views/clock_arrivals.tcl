# Usage: openroad -exit clock_arrivals.tcl, with VIEW_CORNER, VIEW_DB,
# VIEW_SPEF, VIEW_SDC and PLATFORM_DIR.
# Prints, for each clock, the clock arrival at its register clock pins at one
# corner: lowest, mean and highest, from the clock port, without derates.
# The integration notes take their insertion delays and mean arrivals from it.
proc fail {message} {
  puts "FAIL clock_arrivals: $message"
  exit 1
}

foreach name {VIEW_CORNER VIEW_DB VIEW_SPEF VIEW_SDC PLATFORM_DIR} {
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

# The port delays do not matter here, so the SDC is read against the clock
# edges; the derates are taken off, as in the timing models.
set ::clock_tree_built 0
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
unset_timing_derate

set printed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  foreach pin [all_registers -clock_pins -clock $name] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend times $arrival
  }
  if {[llength $times] == 0} { fail "clock $name reaches no register" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "ARRIVAL %s %s: %d registers, lowest %.1f ps, mean %.1f ps, highest %.1f ps" \
    $corner $name [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  incr printed
}
if {$printed == 0} { fail "no clock found" }
