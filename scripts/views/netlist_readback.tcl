# Usage: sta -exit netlist_readback.tcl, with VIEW_NETLIST, VIEW_CORNER,
# VIEW_STAMP, PLATFORM_DIR, and VIEW_SPEF or VIEW_SDC (with VIEW_MODE).
set kind [expr {[info exists ::env(VIEW_SPEF)] ? "spef" : "sdc"}]
set label [expr {$kind eq "spef" ? $::env(VIEW_CORNER) : [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "?"}]}]

proc fail {message} {
  puts "FAIL ${::kind}_readback $::label: $message"
  exit 1
}

set view [expr {$kind eq "spef" ? "VIEW_SPEF" : "VIEW_SDC"}]
foreach name [list VIEW_NETLIST VIEW_CORNER VIEW_STAMP PLATFORM_DIR $view] {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [list $::env(VIEW_NETLIST) $::env($view)] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# RUN AND COMMIT
# The netlist and the SDC name them on their first line, the SPEF on its second.
foreach path [list $::env(VIEW_NETLIST) $::env($view)] {
  set handle [open $path]
  set head [gets $handle]\n[gets $handle]
  close $handle
  if {[string first $::env(VIEW_STAMP) $head] < 0} { fail "$path does not name $::env(VIEW_STAMP)" }
}

# NETLIST
set corner $::env(VIEW_CORNER)
set platform_dir $::env(PLATFORM_DIR)
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_64x28.lib
if {[catch {read_verilog $::env(VIEW_NETLIST); link_design mahseer_are} error] || [llength [get_cells -quiet *]] == 0} {
  fail "the netlist does not link: $error"
}

# Warnings while a view is read mean names that the netlist does not have.
proc read_quietly {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} error]
  set text [sta::redirect_string_end]
  if {$failed} { fail "$command stopped: $error" }
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  if {[llength $warnings] > 0} {
    fail "[llength $warnings] warnings from $command, first: [lindex $warnings 0]"
  }
}

if {$kind eq "spef"} {
  # PARASITICS
  # A driver without parasitics passes only if its net has no load, as
  # for the clock tree's dummy loads.
  read_quietly [list read_spef $::env(VIEW_SPEF)]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { fail "unread annotation report: $text" }
  set loaded {}
  foreach {line pin} [regexp -all -inline -line {^ (\S+/\S+)$} $text] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} continue
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} {
        lappend loaded $pin
        break
      }
    }
  }
  if {[llength $loaded] > 0} {
    fail "[llength $loaded] drivers with loads have no parasitics, first [lrange $loaded 0 4]"
  }
  set partial 0
  regexp {Found (\d+) partially unannotated drivers} $text -> partial
  if {$partial > 0} { fail "$partial drivers are partly annotated" }
  puts "PASS spef_readback $label: every loaded net of [llength [get_cells *]] cells has parasitics; $unannotated drivers without them drive nothing"
  exit 0
}

# CONSTRAINTS
# With VIEW_UNTIMED set, endpoints left unconstrained are counted, not failed.
read_quietly [list read_sdc $::env(VIEW_SDC)]
sta::redirect_string_begin
check_setup -verbose -no_input_delay -multiple_clock -no_clock -loops -generated_clocks
set text [sta::redirect_string_end]
if {[string trim $text] ne ""} {
  fail "check_setup: [lindex [split [string trim $text] \n] 0]"
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
if {$unconstrained > 0 && ![info exists ::env(VIEW_UNTIMED)]} {
  fail "check_setup: $unconstrained unconstrained endpoints"
}
puts "PASS sdc_readback $label: read on the netlist with no warning, [llength [all_clocks]] clocks, every input delayed and every register clocked; $unconstrained unconstrained endpoints"
