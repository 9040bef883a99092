source flow/setup.tcl

estimate_parasitics -placement

# ELECTRICAL
# The test pins are constants under functional case analysis, and a
# constant net shows repair_design no slew, so scan_en (every SE pin) and
# test_mode are released while it builds their trees.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# SETUP
# Pre-tree repair to an ideal clock; hold waits for the tree.
repair_timing -setup -setup_margin 0 -repair_tns 100
estimate_parasitics -placement

report_design_area
report_wns
report_tns

write_db $::env(STAGE_OUTPUT)
