# SPEED GRADE
# The core clock's period in ns is the speed grade's, and the only figure in which the grades
# differ: 6.250 for the specification's 160 MHz, 5.882 for the 170 MHz grade. Each sign-off
# configuration sets CORE_PERIOD_NS for its func mode, and the Makefile for synthesis and the
# layout.
if {![info exists ::env(CORE_PERIOD_NS)]} {
  error "capua_mc_func.sdc: CORE_PERIOD_NS (the core clock's period in ns) is not set"
}
set core_period $::env(CORE_PERIOD_NS)

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_reg -period 40.000 [get_ports clk_reg]
set_clock_uncertainty -setup 0.190 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# VOXEL STREAM
set voxel_inputs [get_ports {voxel_valid voxel_first voxel_data[*]}]
set_input_delay {*}$core_clock -max 2.500 $voxel_inputs
set_input_delay {*}$core_clock -min 0.000 $voxel_inputs
set_output_delay {*}$core_clock -max 2.500 [get_ports voxel_ready]
set_output_delay {*}$core_clock -min 0.000 [get_ports voxel_ready]

# VERTEX STREAM
set vertex_outputs [get_ports {vertex_valid vertex_keep[*] vertex_data[*]}]
set_input_delay {*}$core_clock -max 3.100 [get_ports vertex_ready]
set_input_delay {*}$core_clock -min 0.000 [get_ports vertex_ready]
set_output_delay {*}$core_clock -max 3.100 $vertex_outputs
set_output_delay {*}$core_clock -min 0.000 $vertex_outputs

# TRIANGLE STREAM
set triangle_outputs [get_ports {triangle_valid triangle_keep[*] triangle_data[*]}]
set_input_delay {*}$core_clock -max 3.100 [get_ports triangle_ready]
set_input_delay {*}$core_clock -min 0.000 [get_ports triangle_ready]
set_output_delay {*}$core_clock -max 3.100 $triangle_outputs
set_output_delay {*}$core_clock -min 0.000 $triangle_outputs

# LOOKUP PORT
set lookup_inputs [get_ports {lookup_req_ready lookup_rsp_valid lookup_rsp_data[*]}]
set lookup_outputs [get_ports {lookup_req_valid lookup_req_data[*] lookup_rsp_ready}]
set_input_delay {*}$core_clock -max 2.800 $lookup_inputs
set_input_delay {*}$core_clock -min 0.000 $lookup_inputs
set_output_delay {*}$core_clock -max 2.800 $lookup_outputs
set_output_delay {*}$core_clock -min 0.000 $lookup_outputs

# RESETS AND TEST PORTS ON CLK
# 40% of the core period, as the register port has of its own.
set static_budget [format %.3f [expr {0.4 * $core_period}]]
set core_static [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max $static_budget $core_static
set_input_delay {*}$core_clock -min 0.000 $core_static
set_output_delay {*}$core_clock -max $static_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.000 $core_scan_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$register_clock -max 16.000 $register_inputs
set_input_delay {*}$register_clock -min 0.000 $register_inputs
set_output_delay {*}$register_clock -max 16.000 $register_outputs
set_output_delay {*}$register_clock -min 0.000 $register_outputs

# CLOCK DOMAIN CROSSINGS
# clk and clk_reg are asynchronous. Every crossing goes through a synchronizer, the Gray-coded table
# FIFO or a payload held stable by a handshake, so its data path is only bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
# Neither reset pin reaches a register of the other clock. Each reset clears the other clock's
# half of the table FIFO through a two-flop synchronizer in that clock, whose input the bounds
# above cover.
