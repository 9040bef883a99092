# CLOCK MARGINS
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK SLEW
# The trees are built to this limit at SS, which leaves a clock pin about
# 57 ps at TT against the specification's 60 ps there.
set_max_transition -clock_path 80 [all_clocks]

# PORT GROUPS
set rx_inputs [get_ports {rx_upd_valid rx_upd_grad[*] rx_upd_scale[*] rx_upd_line[*] rx_upd_format rx_upd_tag[*] rx_cpl_ready}]
set rx_outputs [get_ports {rx_upd_ready rx_cpl_valid rx_cpl_tag[*] rx_cpl_line[*] rx_cpl_count[*] rx_cpl_flag}]
set drain_inputs [get_ports {drn_req_valid drn_req_line[*] drn_req_clear drn_req_min_count[*] drn_req_id[*] drn_rsp_ready}]
set drain_outputs [get_ports {drn_req_ready drn_rsp_valid drn_rsp_data[*] drn_rsp_scale[*] drn_rsp_count[*] drn_rsp_id[*] drn_rsp_complete}]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
# Chain 7 starts with the cfg_clk cells and ends, past its lockup latch, on
# clk cells, so scan_in[7] alone is timed against cfg_clk.
set core_misc_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_misc_outputs [get_ports {scan_out[*]}]
set register_misc_inputs [get_ports {cfg_rst_n scan_in[7]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views are typical only, so their cells carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival cfg_clk]

# RECEIVE LAYER
set_input_delay {*}$core_outside -max $rx_delay $rx_inputs
set_input_delay {*}$core_outside -min 0 $rx_inputs
set_output_delay {*}$core_outside -max $rx_delay $rx_outputs
set_output_delay {*}$core_outside -min 0 $rx_outputs

# DRAIN PORT
set_input_delay {*}$core_outside -max $drain_delay $drain_inputs
set_input_delay {*}$core_outside -min 0 $drain_inputs
set_output_delay {*}$core_outside -max $drain_delay $drain_outputs
set_output_delay {*}$core_outside -min 0 $drain_outputs

# REGISTER PORT
set_input_delay {*}$register_outside -max $register_delay $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max $register_delay $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# RESETS, SCAN AND TEST
set_input_delay {*}$core_outside -max $core_misc_delay $core_misc_inputs
set_input_delay {*}$core_outside -min 0 $core_misc_inputs
set_output_delay {*}$core_outside -max $core_misc_delay $core_misc_outputs
set_output_delay {*}$core_outside -min 0 $core_misc_outputs
set_input_delay {*}$register_outside -max $register_misc_delay $register_misc_inputs
set_input_delay {*}$register_outside -min 0 $register_misc_inputs

# REGISTER PORT CROSSING
# Every crossing between cfg_clk and clk is flop to flop: the request and the
# acknowledge enter two-flop synchronizers, and the captured request fields
# and the read data are held stable while the far side uses them. Each is
# bounded by one clk period without clock latency, and hold is cut because
# the two clocks have no phase relation.
set crossing_bound [get_property [get_clocks clk] period]
set request_synchronizer [get_pins {u_register_port.u_request_sync.stage_first*/D}]
set ack_synchronizer [get_pins {u_register_port.u_ack_sync.stage_first*/D}]
set request_fields [get_cells {u_register_port.request_write* u_register_port.request_addr* u_register_port.request_wdata*}]
set read_fields [get_cells {u_register_port.read_data*}]

# Request level and acknowledge into their synchronizers. Each first stage also
# takes its own domain's synchronous reset, so the exceptions start at the far
# clock and leave that reset path timed as usual.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to $request_synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $ack_synchronizer
# No hold relation across the synchronizer inputs.
set_false_path -hold -from [get_clocks cfg_clk] -to $request_synchronizer
# No hold relation from the acknowledge into the cfg_clk synchronizer.
set_false_path -hold -from [get_clocks clk] -to $ack_synchronizer

# Held request fields, read in clk once the request is synchronized.
set_max_delay -ignore_clock_latency $crossing_bound -from $request_fields -to [get_clocks clk]
# No hold relation from the held request fields.
set_false_path -hold -from $request_fields -to [get_clocks clk]

# Held read data, loaded into cfg_rdata once the acknowledge is synchronized.
set_max_delay -ignore_clock_latency $crossing_bound -from $read_fields -to [get_clocks cfg_clk]
# No hold relation from the held read data.
set_false_path -hold -from $read_fields -to [get_clocks cfg_clk]

# The clk side of the handshake is cleared from cfg_rst_n, an asynchronous
# input timed against cfg_clk, so its clear is a crossing too. Its input
# delay counts inside the bound, which is that delay plus one clk period.
set handshake_reset [get_pins {u_register_port.u_cfg_reset_core.release_*/RESETN}]
set_max_delay -ignore_clock_latency [expr {$register_misc_delay + $crossing_bound}] -from [get_ports cfg_rst_n] -to $handshake_reset
# No hold relation from cfg_rst_n into the clk domain.
set_false_path -hold -from [get_ports cfg_rst_n] -to $handshake_reset
