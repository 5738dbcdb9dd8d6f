# CLOCKS
# Both clocks come from the tester at 25 MHz in scan shift. No chain mixes them.
create_clock -name clk -period 40.000 [get_ports clk]
create_clock -name clk_reg -period 40.000 [get_ports clk_reg]
set_clock_uncertainty -setup 0.190 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift: every scan flop takes its scan input, and test mode opens the clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {vertex_valid vertex_keep[*] vertex_data[*] triangle_valid triangle_keep[*] triangle_data[*]}]

# OUTPUT TRANSITIONS
# Every output reaches its neighbour with an edge of at most 0.4 ns at every corner into the
# loads above, and the layout's repairs keep to it.
set_max_transition 0.400 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival clk_reg]

# PORTS ON CLK
set core_inputs [get_ports {voxel_valid voxel_first voxel_data[*] vertex_ready triangle_ready lookup_req_ready lookup_rsp_valid lookup_rsp_data[*] rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {voxel_ready vertex_valid vertex_keep[*] vertex_data[*] triangle_valid triangle_keep[*] triangle_data[*] lookup_req_valid lookup_req_data[*] lookup_rsp_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 16.000 $core_inputs
set_input_delay {*}$core_clock -min 0.000 $core_inputs
set_output_delay {*}$core_clock -max 16.000 $core_outputs
set_output_delay {*}$core_clock -min 0.000 $core_outputs

# PORTS ON CLK_REG
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$register_clock -max 16.000 $register_inputs
set_input_delay {*}$register_clock -min 0.000 $register_inputs
set_output_delay {*}$register_clock -max 16.000 $register_outputs
set_output_delay {*}$register_clock -min 0.000 $register_outputs

# CLOCK DOMAIN CROSSINGS
# The two clocks stay asynchronous in shift. No chain mixes them, and the paths between them
# are the functional synchronizers, the Gray-coded table FIFO and the handshakes, so their
# data paths are only bounded to one shift period.
set_max_delay 40.000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 40.000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
