# Usage: CASE_INPUT=good.odb CASE_OUTPUT=bad.odb openroad -exit slvt_heavy.tcl
# Swaps two of every five LVT cells to their SLVT twins, which puts the
# share near 45%.
set good $::env(CASE_INPUT)
set bad $::env(CASE_OUTPUT)
read_db $good
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  incr index
  if {$index % 5 >= 2} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "swapped $swapped cells to SLVT"
write_db $bad
