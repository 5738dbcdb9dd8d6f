# LIBRARIES
# Every corner is loaded, so that the reference register is the one nearest the mean
# arrival at all three.
define_corners slow typ fast
foreach {corner cell_corner macro_corner} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $::env(KIT_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $::env(SRAM_MACROS) {
    read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_$macro_corner.lib
  }
}

# DESIGN
read_db $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)
foreach corner {slow typ fast} {
  read_spef -corner $corner $views/capua_mc_$corner.spef
}

# MODE CONSTRAINTS ON THE BUILT TREE
set mode $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc constraints/capua_mc_$mode.sdc

# REFERENCE REGISTERS
set references {}
set report [open $views/work/clock_reference_$mode.txt w]
foreach clock {clk clk_reg} {
  lassign [at_mean_arrival $clock] -> name -> pin
  dict set references $clock [get_full_name $pin]
  foreach corner {slow typ fast} {
    puts $report [format "%-8s %-5s mean %.4f ns  reference %s" $clock $corner \
      [mean_clock_arrival $clock $corner] [get_full_name $pin]]
  }
}
close $report

# STANDALONE COPY
# The helper's lines give way to the words that it returned on this layout, and the
# clocks are declared propagated, as the helper does once the tree is built.
set source [open constraints/capua_mc_$mode.sdc]
set output [open $views/capua_mc_$mode.sdc w]
foreach line [split [read -nonewline $source] \n] {
  if {[regexp {^source /opt/signoff/sdc.tcl} $line]} continue
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    puts $output "set $variable {-clock $clock -reference_pin [dict get $references $clock]}"
    continue
  }
  puts $output $line
  if {[regexp {^set_clock_uncertainty -hold} $line]} {
    puts $output "set_propagated_clock \[all_clocks\]"
  }
}
close $source
close $output
