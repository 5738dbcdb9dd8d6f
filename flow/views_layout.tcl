# DESIGN
read_db $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)

# ABSTRACT
# Metal1 to Metal5 are blocked over the whole die. On TopMetal1 and TopMetal2 only the
# block's own straps are blocked, so that the chip grid can pass between them to the taps.
write_abstract_lef -bloat_occupied_layers $views/work/capua_mc_whole.lef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {TopMetal1 TopMetal2}} continue
      dict lappend straps $layer [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

set source [open $views/work/capua_mc_whole.lef]
set output [open $views/capua_mc.lef w]
set obstruction 0
set skip 0
foreach line [split [read -nonewline $source] \n] {
  if {$line eq "  OBS"} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    set skip [expr {$layer in {TopMetal1 TopMetal2}}]
  } elseif {$obstruction && $line eq "  END"} {
    dict for {layer rectangles} $straps {
      puts $output "    LAYER $layer ;"
      puts $output [join $rectangles \n]
    }
    set obstruction 0
    set skip 0
  }
  if {!$skip} {
    puts $output $line
  }
}
close $source
close $output

# NETLIST
write_verilog $views/capua_mc.v
write_verilog -include_pwr_gnd $views/capua_mc_supplies.v

# PARASITICS
# The rules hold one model, which is the nominal one. The slow and fast files are scaled
# from it afterwards.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $views/capua_mc_nominal.spef
