source flow/setup.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_wns
report_tns

write_db $::env(STAGE_OUTPUT)
