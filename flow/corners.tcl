source flow/settings.tcl
set_thread_count $::env(THREADS)
set platform_dir $::env(PLATFORM_DIR)
set flow_build $::env(FLOW_BUILD)

# SLOW AND FAST CORNERS
# Setup is repaired at the slow corner and hold at the fast one, so both are
# loaded before the database. The macros have only a typical view, which
# serves both corners.
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach corner {slow fast} code {SS FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $code]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_64x256.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_64x28.lib
}

read_db $::env(STAGE_INPUT)

# Every stage after the tree times the ports from the registers' mean clock
# arrival. The SDC's helper picks the register pin that stands for the mean
# when the SDC is read, so a pick made before the stage has its parasitics
# is off once they are loaded: in a tree probe the pick, made on the bare
# tree, stood 72 ps before the mean of the wired tree, and hold repair
# buffered the input paths for it. So a stage first reads the SDC against
# the clock edges, loads its parasitics, and then calls read_constraints
# with the command that loads them, which it runs again because a load set
# after the parasitics is timed wrongly until they are loaded again. The
# tree stage sets the flag to 0 first.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 1
}
set ::after_tree $::clock_tree_built
set ::clock_tree_built 0
read_sdc $::env(FUNC_SDC)
if {$::after_tree} {
  set_propagated_clock [all_clocks]
}

proc read_constraints {parasitics} {
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  uplevel #0 $parasitics
}

# The platform's clock wire estimate (51 ohm/um) is for a thin layer; the
# tree is routed on M5 and above, which has 19.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# PORT REGISTER SKEW
# Registers that an input reaches, or that reach an output, through logic
# alone, against the mean slow-corner arrival of all registers of their clock.
proc port_registers {} {
  set block [ord::get_db_block]
  set skipped {clk cfg_clk scan_en test_mode rst_n cfg_rst_n}
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skipped || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$output != [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFF|DLL|DHL)} $master] || [[$inst getMaster] isBlock]} {
          set clock_pin [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
          dict set registers [string map {\\ {}} "[$inst getName]/$clock_pin"] 1
          continue
        }
        if {[string match ICG* $master]} continue
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [$other isOutputSignal] == $output || [$other getSigType] ne "SIGNAL"} continue
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $registers
}

proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $count]
}

proc report_port_skew {} {
  set registers [port_registers]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    lassign [mean_arrival $name] mean count
    if {$count == 0} continue
    set worst 0.0
    set worst_pin ""
    set ports 0
    foreach pin [all_registers -clock_pins -clock $name] {
      if {![dict exists $registers [get_full_name $pin]]} continue
      incr ports
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "port skew %s: %d of %d registers on port paths, worst %+.1f ps from the mean %.1f ps at %s (window %.1f ps)" \
      $name $ports $count $worst $mean $worst_pin [expr {max(0.05 * $period, 30.0)}]]
  }
}

# ELECTRICAL REPAIR OF SIGNAL NETS
# repair_design treats a gated clock net as a long signal wire and split
# one drain leaf with a buffer 130 um from its registers (144 ps of clock
# slew at TT), so the tree's nets, walked from the clock ports through
# buffers, inverters and gates, are held untouched while it runs. scan_en
# is released as well, because a constant net shows it no slew.
proc clock_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk cfg_clk} { lappend queue [[$block findBTerm $port] getNet] }
  set nets [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return [dict values $nets]
}

# CLOCK-TREE SLEW
# The slew at every input pin of the trees' nets on the parasitics loaded,
# against the SDC's clock-path limit (80 ps): the count over it and the
# worst pin. A report, not a check: the own clock-slew script reads the
# extracted layout.
proc report_tree_slew {} {
  set limit 80.0
  set over 0
  set pins 0
  set worst 0.0
  set worst_pin ""
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property [get_pins $name] slew_max]
      incr pins
      if {$slew > $limit} { incr over }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  puts [format "tree slew: %d of %d tree pins over %.0f ps, worst %.1f ps at %s" $over $pins $limit $worst $worst_pin]
}

proc repair_signal_nets {args} {
  set clock_nets {}
  foreach net [clock_nets] {
    if {[$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
  foreach net $clock_nets { $net setDoNotTouch 0 }
}

# HOLD REPAIR
# The kit's hold buffers (HB*xp67) sit behind the platform's ban on the
# fractional drive strengths, and without them a macro data input took
# three or four BUFx2. They are freed for hold repair alone.
proc repair_hold {margin args} {
  set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $hold_cells
}
