# MACRO INPUT DIODES
# The SRAM abstracts give no gate area on their inputs, so the router's antenna check passes
# any wire into them, while the sign-off deck counts the macro's gates (a BIST address input
# read 220 against 200). Every signal net that ends at a macro input gets a diode beside
# that pin, placed before global routing so that the router connects it on Metal1.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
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
