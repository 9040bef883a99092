# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# MODE
# Every scan cell shifts.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so the resets come straight from the pins.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets high while it shifts. Left free, cfg_rst_n
# reaches clk registers through the bypass and is held against cfg_clk.
set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]

# PORT BUDGETS
set rx_delay 5000
set drain_delay 5000
set register_delay 5000
set core_misc_delay 5000
set register_misc_delay 5000

source constraints/mahseer_are.sdc
