# Usage: CASE_INPUT=floorplan.odb CASE_OUTPUT=bad.odb openroad -exit wide_floorplan.tcl
# Widens the core by a fifth, as if the outline had been drawn at 40%.
set good $::env(CASE_INPUT)
set bad $::env(CASE_OUTPUT)
read_db $good
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set extra [expr {[$core dx] / 5}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $extra}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $extra}] [$core yMax]]
write_db $bad
