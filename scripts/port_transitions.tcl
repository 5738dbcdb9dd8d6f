# LIBRARIES OF ONE CORNER
set corner $::env(PORT_CORNER)
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
define_corners $corner
read_liberty -corner $corner $::env(KIT_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$macro_corner.lib
}

# DESIGN WITH SIGN-OFF'S PARASITICS
read_db $::env(PORT_ODB)
set ::clock_tree_built 1
read_spef $::env(PORT_SPEF)
read_sdc constraints/capua_mc_func.sdc
read_spef $::env(PORT_SPEF)

# TRANSITIONS BY PORT GROUP
# The slowest edge, rising or falling, at each output port into the constraints' load.
set groups {vertex_* vertex triangle_* triangle lookup_* lookup voxel_* voxel reg_* register scan_out* scan}
set worst {}
foreach port [all_outputs] {
  set name [get_name $port]
  set group other
  foreach {pattern label} $groups {
    if {[string match $pattern $name]} { set group $label; break }
  }
  set slew [get_property $port slew_max]
  if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slew $name]
  }
}
set output [open $::env(PORT_TRANSITIONS) w]
puts $output "corner,group,transition_ns,port"
dict for {group entry} $worst {
  lassign $entry slew name
  puts $output [format "%s,%s,%.3f,%s" $corner $group $slew $name]
}
close $output
