# Usage: CASE_INPUT=good.odb CASE_OUTPUT=bad.odb openroad -exit stray_m7_strap.tcl
# Adds one full-height VDD strap two strap pitches west of the first VDD
# strap, outside its bundle, where the published grid has none.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set m7 [[ord::get_db_tech] findLayer M7]

set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box yMax] < [$core yMax]} continue
    lappend straps [list [$box xMin] [$box xMax]]
  }
}
if {[llength $straps] < 2} {
  puts "fewer than two full-height VDD straps on M7"
  exit 1
}
set straps [lsort -integer -index 0 $straps]
lassign [lindex $straps 0] left right
set shift [expr {2 * ([lindex $straps 1 0] - $left)}]

set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m7 [expr {$left - $shift}] [$core yMin] [expr {$right - $shift}] [$core yMax] STRIPE
puts "added a VDD strap from x = [expr {$left - $shift}] to [expr {$right - $shift}] dbu"
write_db $::env(CASE_OUTPUT)
