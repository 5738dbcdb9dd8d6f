# LIBRARIES OF ONE CORNER
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_CHECK_SIDE)
set views $::env(VIEWS_DIR)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(KIT_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_$macro_corner.lib
}

# DESIGN
# The flat side is the routed block with its parasitics and propagated clocks. The model
# side is the block's Liberty cell under a wrapper with the same ports.
if {$side eq "flat"} {
  read_db $::env(VIEWS_ODB)
  read_spef $views/capua_mc_$corner.spef
} else {
  read_liberty $::env(VIEWS_CHECK_LIBERTY)
  set netlist [open $views/capua_mc.v]
  set declarations {}
  set ports {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9:]+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations $line
      lappend ports $name
    } elseif {[llength $ports] && ![regexp {^\s*(wire|$)} $line]} {
      break
    }
  }
  close $netlist
  set wrapper [open $::env(VIEWS_CHECK_DIR)/views_top_$corner.v w]
  puts $wrapper "module views_top([join $ports {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  capua_mc block([join [lmap port $ports { string cat .$port ($port) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $::env(VIEWS_CHECK_DIR)/views_top_$corner.v
  link_design views_top
}

# CONSTRAINTS
# Both sides get the same propagated clocks, uncertainty, case analysis and loads, and port
# delays of 0 against the clock's ideal edge, so that a port's slack is its arc. The model's
# clock pin carries the insertion delay as its clock tree path. Neither side is derated,
# as the model was written.
create_clock -name clk -period 6.250 [get_ports clk]
create_clock -name clk_reg -period 40.000 [get_ports clk_reg]
set_clock_uncertainty -setup 0.190 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {vertex_valid vertex_keep[*] vertex_data[*] triangle_valid triangle_keep[*] triangle_data[*]}]
set core_inputs {voxel_valid voxel_first voxel_data[0] voxel_data[127] vertex_ready triangle_ready lookup_req_ready lookup_rsp_valid lookup_rsp_data[31]}
set core_outputs {voxel_ready vertex_valid vertex_data[0] triangle_valid triangle_data[383] lookup_req_valid lookup_req_data[47] lookup_rsp_ready}
set register_inputs {reg_req reg_write reg_addr[0] reg_wdata[31]}
set register_outputs {reg_ack reg_rdata[0]}
set_input_delay 0 -clock clk [get_ports $core_inputs]
set_output_delay 0 -clock clk [get_ports $core_outputs]
set_input_delay 0 -clock clk_reg [get_ports $register_inputs]
set_output_delay 0 -clock clk_reg [get_ports $register_outputs]

# PORT SLACK
set output [open $::env(VIEWS_CHECK_DIR)/${side}_$corner.csv w]
puts $output "corner,side,port,check,slack_ns"
foreach port [concat $core_inputs $register_inputs] {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay] 0]
    puts $output "$corner,$side,$port,$check,[format %.4f [get_property $path slack]]"
  }
}
foreach port [concat $core_outputs $register_outputs] {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay] 0]
    puts $output "$corner,$side,$port,$check,[format %.4f [get_property $path slack]]"
  }
}
close $output
