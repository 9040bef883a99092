source flow/corners.tcl

if {![grt::have_routes]} {
  utl::error FLW 501 "$::env(STAGE_INPUT) has no global routes."
}

# ROUTE
# The router takes the session's thread count, which the make fragment pins.
# It stops after 15 iterations. On the depth-4 layout the count was 466
# after the 15th and then 220, 648 and 172 after the 20th, 25th and 30th,
# while a round grew from 4 to 15 minutes.
set drc_report $flow_build/reports/detail_route_drc.rpt
detailed_route \
  -droute_end_iter 15 \
  -output_drc $drc_report \
  -output_maze $flow_build/reports/detail_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# ANTENNAS
# No rules in the kit's LEF, so this is expected to find nothing; a find is
# mended by jumpers and a second routing pass.
if {[check_antennas -report_file $flow_build/reports/detail_route_antennas.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route \
    -droute_end_iter 15 \
    -output_drc $drc_report \
    -verbose 1
  check_antennas -report_file $flow_build/reports/detail_route_antennas.rpt
}

if {![design_is_routed]} {
  utl::error FLW 502 "Nets are left unrouted."
}

# RESULT
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "detailed route: $violations violations left, see $drc_report"
report_design_area
write_db $::env(STAGE_OUTPUT)

# EXTRACTED TIMING
# Extraction drops the router's patches, so it follows the write. The
# reduced rules have one corner, which serves both.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUTPUT)].spef
read_spef -corner slow [file rootname $::env(STAGE_OUTPUT)].spef
read_spef -corner fast [file rootname $::env(STAGE_OUTPUT)].spef
set spef [file rootname $::env(STAGE_OUTPUT)].spef
read_constraints "read_spef -corner slow $spef; read_spef -corner fast $spef"
report_worst_slack -max
report_worst_slack -min
report_tns
report_port_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
