# LIBRARIES OF ONE CORNER
# One corner a session: with several loaded, every view would take the slow corner's
# clock-to-output.
set corner $::env(VIEWS_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(KIT_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_$macro_corner.lib
}

# DESIGN
read_db $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)
read_spef $views/capua_mc_$corner.spef

# FUNCTIONAL CONSTRAINTS WITHOUT DRIVERS
# The timing model would count an input's driving cell into every arc, and the top adds
# its own drivers, so the standalone SDC is read without its set_driving_cell lines.
set source [open $views/capua_mc_func.sdc]
set constraints $views/work/capua_mc_func_undriven.sdc
set output [open $constraints w]
foreach line [split [read -nonewline $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $output $line
  }
}
close $source
close $output
read_sdc $constraints

# The model is written without the derates: its output arcs would leave them out while its
# checks kept them. The top derates the block's arcs as those of any other cell.
unset_timing_derate

# TIMING MODEL
write_timing_model -library_name capua_mc_$corner $views/capua_mc_$corner.lib

# CLOCK AT THE PORT REGISTERS
# The window in which the clock reaches the registers behind the data ports, against the
# mean arrival over every register that the port budgets count from.
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [get_property $pin instance]] $pin
}
set data_inputs [get_ports -quiet {voxel_* vertex_ready triangle_ready lookup_req_ready lookup_rsp_* reg_req reg_write reg_addr* reg_wdata*}]
set data_outputs [get_ports -quiet {voxel_ready vertex_valid vertex_keep* vertex_data* triangle_valid triangle_keep* triangle_data* lookup_req_valid lookup_req_data* lookup_rsp_ready reg_ack reg_rdata*}]
set arrivals {}
foreach {direction paths} [list \
    input [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] \
    output [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]] {
  foreach path $paths {
    set pin [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
    set instance [get_full_name [get_property $pin instance]]
    if {![dict exists $clock_pins $instance]} continue
    set clock_pin [dict get $clock_pins $instance]
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    dict set arrivals $clock $instance [get_property $clock_pin arrival_max_rise]
  }
}
proc mean {times} { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }

set report [open $views/work/port_clock_$corner.txt w]
puts $report "corner clock   registers  earliest    mean  latest  all registers  mean"
dict for {clock registers} $arrivals {
  set all {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend all [get_property $pin arrival_max_rise]
    }
  }
  set times [dict values $registers]
  puts $report [format "%-6s %-7s %9d %9.3f %7.3f %7.3f %13d %7.3f" $corner $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] [llength $all] [mean $all]]
}
close $report
