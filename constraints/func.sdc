# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# MODE
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are not bypassed in functional operation.
set_case_analysis 0 [get_ports test_mode]

# PORT BUDGETS
set rx_delay 765
set drain_delay 530
set register_delay 2500
set core_misc_delay 588
set register_misc_delay 2500

source constraints/mahseer_are.sdc

# SCAN LOCKUP
# The chain 7 lockup latch (cfg_clk) feeds a clk scan cell, a crossing that
# carries no data while scan_en is low. It is bounded like the register port
# crossings, here only, because shift mode must time it against both clocks.
# The latch exists from the scan stitch on.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
  # Lockup latch into the first clk scan cell of its chain.
  set_max_delay -ignore_clock_latency 1176 -from $lockups -to [get_clocks clk]
  # No hold relation across the lockup latch in functional operation.
  set_false_path -hold -from $lockups -to [get_clocks clk]
}

