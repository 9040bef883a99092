# Usage: CASE_INPUT=good.odb CASE_OUTPUT=bad.odb openroad -exit m7_pad.tcl
# Draws a solid 16 um VDD pad on M7 over the first VDD bundle at the lowest
# VDD bump row (y = 12.5 um).
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]

set centres {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box yMax] < [$core yMax]} continue
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[llength $centres] < 20} {
  puts "fewer than twenty full-height VDD straps on M7"
  exit 1
}
set centres [lsort -integer $centres]
set x [expr {([lindex $centres 0] + [lindex $centres 19]) / 2}]
set y [expr {[$die yMin] + round(12.5 * $dbu)}]
set half [expr {round(8 * $dbu)}]

set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m7 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] STRIPE
puts "added a 16 um VDD pad on M7 centred at ($x, $y) dbu"
write_db $::env(CASE_OUTPUT)
