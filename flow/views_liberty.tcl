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
report_checks -path_delay max -from [get_ports voxel_valid] -format full_clock_expanded > $views/work/liberty_$corner.rpt
write_timing_model -library_name capua_mc_$corner $views/capua_mc_$corner.lib
