# Usage: CHECK_DB=routed.odb CHECK_SPEF=its.spef CHECK_CORNER=SS|TT|FF CHECK_SDC=constraints/func.sdc \
#        PLATFORM_DIR=build/tech/asap7 openroad -exit scripts/probes/slow_tree_nets.tcl
# A probe, not a check: every net of the clk tree with a load over 70 ps at one
# corner on a routed database and its extraction, with its driver, driver slew,
# fanout, the span of its pins (half perimeter) and the distance from the
# driver to its farthest and to its slowest load, in um. Lines start with NP.
set corner $::env(CHECK_CORNER)
set platform_dir $::env(PLATFORM_DIR)
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_64x28.lib
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]
set bterm [$block findBTerm clk]
set queue [list [$bterm getNet]]
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set drv ""; set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set drv $iterm; continue }
    lappend loads $iterm
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ASYNC)} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  if {$drv eq ""} continue
  set dname "[[$drv getInst] getName]/[[$drv getMTerm] getName]"
  set dpin [get_pins [string map {\\ {}} $dname]]
  lassign [$drv getAvgXY] ok dx dy
  set xs {}; set ys {}
  foreach it [$net getITerms] { lassign [$it getAvgXY] ok x y; lappend xs $x; lappend ys $y }
  set wl [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/1000.0}]
  set worst 0; set wpin ""; set far 0
  foreach l $loads {
    set p [get_pins [string map {\\ {}} "[[$l getInst] getName]/[[$l getMTerm] getName]"]]
    set s [get_property $p slew_max]
    lassign [$l getAvgXY] ok lx ly
    set d [expr {(abs($lx-$dx)+abs($ly-$dy))/1000.0}]
    if {$d > $far} { set far $d }
    if {$s > $worst} { set worst $s; set wpin [get_full_name $p]; set wd $d }
  }
  if {$worst > 70} {
    puts [format "NP %6.1f drvslew %6.1f %-12s fo %3d span %6.1f far %6.1f worstd %6.1f %s <- %s" $worst [get_property $dpin slew_max] [[[$drv getInst] getMaster] getName] [llength $loads] $wl $far $wd $wpin $dname]
  }
}
