# LIBRARIES AT SLOW
define_corners slow
read_liberty -corner slow $::env(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty -corner slow $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}

# DESIGN
read_db $::env(TIMING_ODB)
source $::env(RC_FILE)

# PARASITICS
# A file name is read as it stands. Otherwise the wires are estimated or extracted, and an
# extraction is scaled to slow where the corner settings give a scale.
set spef [file rootname $::env(SLACKS)].spef
proc parasitics {spef} {
  switch $::env(PARASITICS) {
    placement {
      estimate_parasitics -placement -spef_file $spef
    }
    global_route {
      estimate_parasitics -global_routing -spef_file $spef
    }
    extraction {
      if {![file exists $spef]} {
        extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
        write_spef $spef
        if {[info exists ::corner_scale]} {
          exec sed -i "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $::corner_scale slow] PF/" $spef
        }
      }
      read_spef $spef
    }
    default {
      read_spef $::env(PARASITICS)
    }
  }
}
parasitics $spef

# CONSTRAINTS
# The mean clock arrival of the port delays is taken with the parasitics above, and they are
# set again after it, as sign-off does.
set ::clock_tree_built 1
read_sdc constraints/capua_mc_func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
parasitics $spef

# ENDPOINT SLACKS
set output [open $::env(SLACKS) w]
puts $output "endpoint\tslack_ns\tstartpoint"
set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
  puts $output "[get_full_name [$end pin]]\t[format %.4f [expr {[$end slack] * 1e9}]]\t[get_full_name [get_property $end startpoint]]"
}
close $output

# NETS OF THE WORST PATHS
set output [open [file rootname $::env(SLACKS)].nets w]
foreach end [lrange $ends 0 99] {
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] eq "output"} {
      puts $output "[get_full_name [$end pin]]\t[get_full_name [get_nets -of_objects $pin]]\t[get_full_name $pin]"
    }
  }
}
close $output
