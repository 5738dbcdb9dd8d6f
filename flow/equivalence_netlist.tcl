read_db $::env(NETLIST_ODB)

# SCAN OUTPUTS
# The scan outputs are tied low in the RTL, so they leave the comparison.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(NETLIST_FILE)
