# Usage: FLOW_BUILD=... PLATFORM_DIR=build/tech/asap7 THREADS=2 DONT_USE_CELLS=... \
#        FUNC_SDC=constraints/func.sdc STAGE_INPUT=stage.odb openroad -exit scripts/probes/tree_slew.tcl
# A probe, not a check: the slew at every pin of both clock trees of a
# placed database on placement estimates, both corners loaded and the larger
# taken, with the count over 55 ps and over 80 ps and the 25 worst pins. The
# closure record's table of probe C8 comes from it. Sign-off and the own
# clock-slew check read the extracted layout instead.
set ::clock_tree_built 1
source flow/corners.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set over80 {}; set over55 0; set n 0
foreach clock {clk cfg_clk} {
  set bterm [$block findBTerm $clock]
  set queue [list [$bterm getNet]]
  set seen [dict create]; set pins {}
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
    set slew [get_property $pin slew_max]
    incr n
    if {$slew > 55} { incr over55 }
    if {$slew > 80} { lappend over80 [list $slew $name] }
  }
}
puts "TREESLEW pins $n over55 $over55 over80 [llength $over80]"
foreach e [lrange [lsort -real -decreasing -index 0 $over80] 0 25] { puts [format "TREESLEW %.1f %s" {*}$e] }
