# Usage: CHECK_GRID=grid.tcl CASE_INPUT=good.odb CASE_OUTPUT=bad.odb openroad -exit stray_m7_strap.tcl
# Adds one full-height VDD strap half a bundle pitch east of the first VDD
# site, where the published grid has none.
set good $::env(CASE_INPUT)
set bad $::env(CASE_OUTPUT)
source $::env(CHECK_GRID)
read_db $good
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre [expr {$m7_track_offset + round(($m7_vdd_offset + $m7_bundle_pitch / 4 - $m7_track_offset) / $m7_track_pitch) * $m7_track_pitch}]
set half [expr {round($m7_strap_width * $dbu / 2)}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] \
  [expr {round($centre * $dbu) - $half}] [$core yMin] [expr {round($centre * $dbu) + $half}] [$core yMax] STRIPE
puts "added a VDD strap at x = $centre um"
write_db $bad
