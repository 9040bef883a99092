# Usage: DB=repaired.odb openroad -exit scripts/probes/eco_leaf_sinks.tcl
# A probe, not a check: every clock net driven by a buffer whose pins span
# more than 50 um (half perimeter), in two lists. Q: the nets whose buffer
# sinks are all gate delay stages (clkbuf_gate_*), dummy loads (clkload*)
# or the builder's delay buffers (delaybuf_*), which the ECO's leaf cut
# (flow/eco.tcl) halves since run F8; the count of delay buffers among
# them shows which ones only that rule reaches. T: the nets that drive
# other buffers too, which the cut leaves alone.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""; set xs {}; set ys {}; set other 0; set delay 0; set n 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    set name [[$iterm getInst] getName]
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      if {[regexp {^delaybuf_} $name]} { incr delay } elseif {![regexp {^(clkbuf_gate_|clkload)} $name]} { incr other }
    }
    lassign [$iterm getAvgXY] found x y; lappend xs $x; lappend ys $y; incr n
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $n < 2} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > 50 && $other == 0} { puts "Q [$net getName] loads $n delaybufs $delay span [format %.1f $span]" }
  if {$span > 50 && $other > 0} { puts "T [$net getName] loads $n buffers $other delaybufs $delay span [format %.1f $span]" }
}
