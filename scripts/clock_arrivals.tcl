# LIBRARIES OF ONE CORNER
set corner $::env(CLOCK_CORNER)
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
define_corners $corner
read_liberty -corner $corner $::env(KIT_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$macro_corner.lib
}

# DESIGN
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc constraints/capua_mc_func.sdc
set_propagated_clock [all_clocks]
# Insertion delay and skew are properties of the tree, so they are measured without the
# timing derates that the constraints add for analysis.
unset_timing_derate
source flow/set_rc.tcl

# PARASITICS
# A routed database is extracted, with its capacitance scaled to the corner as sign-off
# scales it, and a placed one is estimated from placement.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
  set spef [file rootname $::env(CLOCK_ARRIVALS)].spef
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
  write_spef $spef
  exec sed -i "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $::corner_scale $corner] PF/" $spef
  read_spef $spef
  file delete $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# ARRIVALS
# Every edge-triggered clock pin of each clock, macro clock pins included, with the late
# arrival of its rising edge.
set output [open $::env(CLOCK_ARRIVALS) w]
puts $output "corner,parasitics,clock,kind,arrival_ns,pin"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    set master [[sta::sta_to_db_inst [get_property $pin instance]] getMaster]
    set kind [expr {[$master getType] eq "BLOCK" ? "macro" : "register"}]
    puts $output "$corner,$parasitics,$clock_name,$kind,[get_property $pin arrival_max_rise],[get_full_name $pin]"
  }
}
close $output
