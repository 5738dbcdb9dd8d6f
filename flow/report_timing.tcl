# LIBRARIES
define_corners slow fast
read_liberty -corner slow $::env(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty -corner slow $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $::env(SRAM_DIR)/lib/${macro}_fast_1p32V_m55C.lib
}

# DESIGN
read_db $::env(TIMING_ODB)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
source flow/set_rc.tcl

# EXTRACTION OF A ROUTED DATABASE
# TIMING_PARASITICS=extraction extracts the routed wires once with the kit's rules, and each
# corner reads a copy with the capacitance unit scaled as flow/set_rc.tcl gives, which is how
# sign-off and the timing ECO time slow on maximum and fast on minimum wires. A database with
# unrouted nets stops here, because the timer would take those nets as having no wire.
set parasitics [expr {[info exists ::env(TIMING_PARASITICS)] ? $::env(TIMING_PARASITICS) : "placement"}]
if {$parasitics ni {placement extraction}} {
  error "report_timing: TIMING_PARASITICS is placement or extraction, not $parasitics"
}
set spef_files {}
if {$parasitics eq "extraction"} {
  if {![design_is_routed]} {
    error "report_timing: $::env(TIMING_ODB) is not fully routed"
  }
  set spef [file rootname $::env(TIMING_REPORT)]_nominal.spef
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    set scaled [file rootname $::env(TIMING_REPORT)]_$corner.spef
    set unit "*C_UNIT [dict get $::corner_scale $corner] PF"
    exec sed "s/^\\*C_UNIT 1 PF\$/$unit/" $spef > $scaled
    if {[exec grep -m1 {^\*C_UNIT} $scaled] ne $unit} {
      error "report_timing: $scaled was not scaled to $corner, its unit line is not *C_UNIT 1 PF"
    }
    dict set spef_files $corner $scaled
  }
  file delete $spef
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
  }
}

# CONSTRAINTS IN FUNCTIONAL MODE
# The layout constraints carry the planned macro clock offset; scan shift is held off.
read_sdc constraints/capua_mc_layout.sdc
set_case_analysis 0 [get_ports scan_en]

# PARASITICS
# The port delays count from the mean clock arrival that the constraints take as they are read,
# so the extracted wires are read ahead of them, as sign-off reads its own. They are read again
# after them, because a port load set after a SPEF is timed wrongly until the SPEF is read again.
if {$parasitics eq "extraction"} {
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
  }
  file delete {*}[dict values $spef_files]
} else {
  estimate_parasitics -placement
}

# SUMMARY
set report [open $::env(TIMING_REPORT) w]
puts $report "setup wns [format %.3f [worst_slack -max]] ns, tns [format %.2f [total_negative_slack -max]] ns"
puts $report "hold wns [format %.3f [worst_slack -min]] ns, tns [format %.2f [total_negative_slack -min]] ns"

# WORST PATH BY UNIT
# The unit is the first level of the endpoint's instance name, and a port counts as its own.
set worst {}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.5] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set unit ports
  if {[regexp {^(.*)/[^/]+$} $endpoint -> instance]} {
    set unit top
    regexp {^([^.]+)\.} $instance -> unit
  }
  set slack [get_property $path slack]
  if {$slack < 0} { dict incr failing $unit }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $endpoint [get_full_name [get_property $path startpoint]]]
  }
}
puts $report ""
puts $report [format "%-24s %8s %8s  %s" unit slack failing "startpoint -> endpoint"]
foreach entry [lsort -real -index 1 [lmap {unit data} $worst { list $unit {*}$data }]] {
  lassign $entry unit slack endpoint startpoint
  set count [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts $report [format "%-24s %8.3f %8d  %s -> %s" $unit $slack $count $startpoint $endpoint]
}
close $report

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} > $::env(TIMING_REPORT).paths
