#!/usr/bin/env tclsh
# Usage: scan_shift.tcl NETLIST CHAIN_REPORT WORK_FOLDER

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

if {[llength $argv] != 3} {
  fail "usage: scan_shift.tcl NETLIST CHAIN_REPORT WORK_FOLDER"
}
lassign $argv netlist report work
foreach path [list $netlist $report] {
  if {![file exists $path]} { fail "$path does not exist" }
}
if {![info exists env(PLATFORM_DIR)]} { fail "PLATFORM_DIR is not set" }
set platform $env(PLATFORM_DIR)
set here [file dirname [file normalize [info script]]]
file mkdir $work

# CHAIN REPORT
set lengths {}
set excluded ""
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) \S+ \S+ length (\d+) inverted [01]$} $line -> chain length]} {
    if {$chain != [llength $lengths]} { fail "chain $chain is out of order in $report" }
    lappend lengths $length
  } elseif {[regexp {^excluded (\d+)$} $line -> count]} {
    set excluded $count
  } elseif {$line ne "" && ![string match "  *" $line]} {
    fail "unread line in $report: $line"
  }
}
close $handle
if {[llength $lengths] != 8 || $excluded eq ""} {
  fail "$report lists [llength $lengths] chains and [expr {$excluded eq "" ? "no" : $excluded}] excluded flops"
}

# Every scan flop of the netlist is either in a chain or listed as excluded.
set handle [open $netlist]
set scan_cells [regexp -all -line {^\s*SDFH\w+\s} [read $handle]]
close $handle
set chained [tcl::mathop::+ {*}$lengths]
if {$scan_cells != $chained + $excluded} {
  fail "the netlist has $scan_cells scan flops, the chains $chained and the excluded list $excluded"
}

set handle [open $work/chains.svh w]
puts $handle "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $handle ""
puts $handle "function automatic int chain_length(int chain);"
puts $handle "  case (chain)"
for {set chain 0} {$chain < 8} {incr chain} {
  puts $handle "    $chain: return [lindex $lengths $chain];"
}
puts $handle "    default: return 0;"
puts $handle "  endcase"
puts $handle "endfunction"
close $handle

# CELL MODELS
# Functions come from the typical Liberty. Yosys cannot read the clock
# gates' state tables, so their models are written here, and the macros
# are left empty, since no chain passes through them.
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SEQ_%s_TT_nldm_220123.lib SIMPLE_%s_TT_nldm_211120.lib.gz} {
    set path $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    if {![file exists $path]} { fail "$path does not exist" }
    if {[file extension $path] eq ".gz"} {
      set plain $work/[file rootname [file tail $path]]
      exec gzip -dc $path > $plain
      lappend libraries $plain
    } else {
      lappend libraries $path
    }
  }
}
set script {}
foreach library $libraries {
  lappend script "read_liberty -ignore_miss_func $library"
}
foreach macro {fakeram7_64x256 fakeram7_64x28} {
  lappend script "read_liberty -lib $platform/lib/NLDM/$macro.lib"
}
lappend script "write_verilog -noattr $work/cells.v"
lappend script "write_verilog -noattr -blackboxes $work/macros.v"
if {[catch {exec yosys -q -p [join $script "; "] 2>@1} message]} {
  fail "yosys: $message"
}

set handle [open $work/clock_gates.v w]
foreach library $libraries {
  set source [open $library]
  foreach {- cell} [regexp -all -inline -line {^\s*cell \((ICG\w+)\)} [read $source]] {
    puts $handle "module $cell (input CLK, input ENA, input SE, output GCLK);"
    puts $handle "  reg enable;"
    puts $handle "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;"
    puts $handle "  assign GCLK = CLK & enable;"
    puts $handle "endmodule"
  }
  close $source
}
close $handle

# SIMULATION
if {[catch {exec iverilog -g2012 -o $work/scan_shift.vvp -I $work -s scan_shift_tb \
    $work/cells.v $work/macros.v $work/clock_gates.v $netlist $here/scan_shift_tb.sv 2>@1} message]} {
  fail "iverilog: $message"
}
if {[catch {exec vvp -n $work/scan_shift.vvp > $work/scan_shift.log 2>@1} message]} {
  fail "vvp: $message"
}
set handle [open $work/scan_shift.log]
set log [read $handle]
close $handle
puts -nonewline $log
if {![regexp {SCAN SHIFT PASS} $log] || [regexp {SCAN SHIFT FAIL} $log]} {
  exit 1
}
