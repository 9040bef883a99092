# LONG BRANCHES
# Probe C8 of the closure record, in the flow since tree C12. flow/cts.tcl
# sources this file after the long leaves are split and before the clock
# drivers are walked, with CTS_BRANCH_LENGTH (um) at 60 unless it is set.
# Above the leaves, the builder's last level drives 9 to 16 leaf buffers
# spread over up to 200 um, and the leaf buffers at its ends see 85 to
# 95 ps of slew at SS on estimates. A net that drives buffers and spans
# more than CTS_BRANCH_LENGTH has its loads halved along the longer side,
# each half of two or more loads behind a BUFx12f of its own at the half's
# centre, and the halves are halved again until each net is short enough.
# With 60 um, the slow tree pins fell from 44 to 9, but a port register
# stood 58.5 ps after the mean at global route (window 58.8 ps).
set branch_length $::env(CTS_BRANCH_LENGTH)
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set queue {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$driver eq "" || $buffers == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
  lappend queue $net
}
set branches 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
  }
  if {[llength $loads] < 3} continue
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$width + $height <= $branch_length} continue
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $loads]
  set middle [expr {[llength $sorted] / 2}]
  foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
    if {[llength $half] < 2} continue
    set index [incr branches]
    set buffer [odb::dbInst_create $block $branch_master clkbuf_branch_$index]
    set branch [odb::dbNet_create $block clknet_branch_$index]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach load $half {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    set cx [expr {round([tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / double([llength $half]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap load $half {lindex $load 2}]] / double([llength $half]))}]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    lappend queue $branch
  }
}
puts "$branches branch buffers added on clock nets longer than $branch_length um"
detailed_placement
estimate_parasitics -placement

