# The words are the output folder, the constraints and the RTL files in order. With
# SYNTH_BY_UNIT set, the units stay apart and only the cell count of each is written.
set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
file mkdir $out_dir

# SETTINGS
set_thread_count 8

# LIBRARIES
read_lef -tech $::env(KIT_DIR)/lef/sg13g2_tech.lef
read_lef $::env(KIT_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_liberty $::env(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# Macro views come after the cells, because the first library sets the units.
foreach macro $::env(SRAM_MACROS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
# Clock-gate cells come only from the RTL's own wrapper, and delay cells are left to hold repair.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd*}
# Each constant output gets its own tie cell, so that scan stitching can free the scan outputs one by one.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# DESIGN
read_rtl -top capua_mc {*}$rtl_files
if {$by_unit} {
  set_keep_hierarchy -all -across
}
set_design_rules -same_polarity
# Registers keep the RTL's names and count, so that the sign-off equivalence can pair them.
set_register_policy keep
set_keep_registers
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out_dir/stages

# NETLIST, OR CELLS BY UNIT
if {$by_unit} {
  set units {}
  foreach cell [get_cells *] {
    set unit top
    regexp {^([^./]+)[./]} [get_full_name $cell] -> unit
    dict incr units $unit
  }
  set report [open $out_dir/units.rpt w]
  dict for {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $report [format "%-32s %8d" $unit $count]
  }
  close $report
} else {
  write_netlist $out_dir/capua_mc.v
  report_results > $out_dir/results.rpt
  report_cell_usage -flat > $out_dir/cells.rpt
  report_checks -path_count 20 > $out_dir/paths.rpt
}
