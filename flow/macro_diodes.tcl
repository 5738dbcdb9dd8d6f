# MACRO INPUT DIODES
# Every signal net that ends at a macro input and is driven by a cell gets a diode beside that
# pin, placed before global routing so that the router connects it on Metal1. A net driven by a
# tie cell gets none: the tie cell's own output diffusion drains it, and a diode there was only a
# second load, for which global routing's repair added 4,556 tie cells in run 013.
#
# Few of these diodes are needed for the antenna rules. The SRAM abstracts give each input its
# gate area, and with every macro diode taken out of a routed layout (run 014b) the router's own
# antenna check and sign-off's found the same two nets, which the router's antenna repair would
# cover. The diodes stay because they hold the sites beside the macro pins: without them the
# pins' rows filled with logic, and global routing's overflow went from 3,972 to 7,130 tracks
# (runs 014c and 014g, runs/014).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set tied 0
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT" && [regexp {^sg13g2_tie} [[[$pin getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    set diode [odb::dbInst_create $block $diode_master macro_diode_[incr diode_count]]
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "macro diodes: $diode_count diodes beside macro inputs"
