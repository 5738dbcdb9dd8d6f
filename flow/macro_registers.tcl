# The macros' read access leaves about 0.1 ns for the wire to the capture register, so each
# capture register, with the cells in front of it, is moved beside its macro pin in the
# channel before legalization.
global row_height
set block [ord::get_db_block]
set row_height [expr {int(3.78 * [$block getDbUnitsPerMicron])}]

proc is_register {inst} {
  expr {[$inst findITerm SCD] ne "NULL"}
}

proc channel_side {iterm} {
  set macro [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  expr {abs($y - [$macro yMax]) < abs($y - [$macro yMin]) ? 1 : -1}
}

proc move_beside {inst x y side} {
  global row_height
  $inst setLocation $x [expr {$side > 0 ? $y + $row_height / 2 : $y - 3 * $row_height / 2}]
  $inst setPlacementStatus PLACED
}

# Returns the cells from a macro output to the registers that capture it, through at most
# three gates, such as an enable multiplexer, and any buffers and inverters that placement
# added on the way.
proc capture_path {net depth} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set reader [$load getInst]
    if {[is_register $reader]} {
      if {[[$load getMTerm] getName] eq "D"} { lappend found $reader }
      continue
    }
    set outputs [lmap pin [$reader getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
    set repeater [regexp {^sg13g2_(buf|inv)_} [[$reader getMaster] getName]]
    if {(!$repeater && $depth == 0) || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
    set beyond [capture_path [[lindex $outputs 0] getNet] [expr {$repeater ? $depth : $depth - 1}]]
    if {[llength $beyond]} { lappend found $reader {*}$beyond }
  }
  return $found
}

# CAPTURE REGISTERS
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    foreach inst [capture_path [$iterm getNet] 3] {
      move_beside $inst $x $y [channel_side $iterm]
      incr moved
    }
  }
}
puts "macro registers: $moved cells moved beside their macro pins"
