# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set logic_width [expr {$core_width - 2 * 740.0}]
set column_a [expr {$core_x + $logic_width * 380.0 / 1510.0}]
set east_strip [expr {$core_x + $core_width - $logic_width * 310.0 / 1510.0}]

# CLOCK
# The clock generator sits beside the southwest corner.
place_pin -pin_name clk -layer Metal2 -location [list [expr {$core_x + 10.0}] 0] -pin_size {0.3 1.0} -force_to_die_boundary

# VOXEL STREAM
set_io_pin_constraint -pin_names [get_ports {voxel_valid voxel_ready voxel_first voxel_data[*]}] \
  -region left:[expr {0.2 * $die_height}]-[expr {0.8 * $die_height}]

# VERTEX AND TRIANGLE STREAMS
set_io_pin_constraint -pin_names [get_ports {vertex_valid vertex_ready vertex_keep[*] vertex_data[*]}] \
  -region right:0-[expr {0.5 * $die_height - 5.0}]
set_io_pin_constraint -pin_names [get_ports {triangle_valid triangle_ready triangle_keep[*] triangle_data[*]}] \
  -region right:[expr {0.5 * $die_height + 5.0}]-$die_height

# LOOKUP PORT
set_io_pin_constraint -pin_names [get_ports {lookup_*}] -region top:$east_strip-$die_width

# REGISTER PORT
set_io_pin_constraint -pin_names [get_ports {clk_reg rst_reg_n reg_*}] \
  -region bottom:$column_a-[expr {$column_a + 740.0}]

# RESET AND TEST
set_io_pin_constraint -pin_names [get_ports {rst_n scan_en test_mode scan_in[*] scan_out[*]}] -region bottom:*
