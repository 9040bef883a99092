# Usage: CHECK_DB=final.odb openroad -exit scripts/checks/slvt_share.tcl
set limit_pct 32.0

proc fail {detail} {
  puts "FAIL slvt_share: $detail"
  exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  fail "no database (CHECK_DB)"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Fill, decap and taps carry no logic, so they stay out of the count.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} {
  fail "no standard cells in $::env(CHECK_DB)"
}

set share [expr {100.0 * $slvt / $cells}]
set detail [format "%d of %d standard cells are SLVT (%.1f%%, limit %.0f%%)" $slvt $cells $share $limit_pct]
if {$share > $limit_pct} {
  fail $detail
}
puts "PASS slvt_share: $detail"
