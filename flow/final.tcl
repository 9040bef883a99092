source flow/corners.tcl
source flow/rvt.tcl

set final [file dirname $::env(STAGE_OUTPUT)]
file mkdir $final/parasitics
set block [ord::get_db_block]

# NAMES
# SPEF and netlist readers take a bare bracket in a name for a bus index and
# drop the net, so no cell or inner net may carry one.
set bracketed {}
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string first "\\" $name] >= 0 || ![regexp {[][]} $name]} continue
  if {[string match *dbNet* $object] && [llength [$object getBTerms]] > 0} continue
  lappend bracketed $name
}
if {[llength $bracketed] > 0} {
  utl::error FLW 701 "[llength $bracketed] nets and cells have bare brackets in their names: [lrange $bracketed 0 4]"
}

# FILL
# Fill and decap of the three Vts, largest first. The placer matches the
# implant of each gap's neighbours, so SLVT gaps need SLVT fill and the Vt
# swaps' RVT cells RVT fill.
set fill {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill
check_placement
global_connect

# DATABASE, DEF AND NETLIST
# All three are written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)
write_def $final/final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $final/final.v

# PARASITICS
# The reduced rules have one corner, so each corner's file holds the same
# extraction; each is read for its own corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $final/parasitics/$corner.spef
}
read_spef -corner slow $final/parasitics/SS.spef
read_spef -corner fast $final/parasitics/FF.spef
read_constraints "read_spef -corner slow $final/parasitics/SS.spef; read_spef -corner fast $final/parasitics/FF.spef"

# FINAL REPORT
report_design_area
report_cell_usage
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_port_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -format full_clock_expanded -group_path_count 1 -fields {slew cap fanout}
