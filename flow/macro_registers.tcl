# The macros' read access leaves about 0.1 ns for the wire to the capture register, so each
# capture register, with the cells in front of it, is moved beside its macro pin in the
# channel before legalization.
global row_height
set block [ord::get_db_block]
set row_height [expr {int(3.78 * [$block getDbUnitsPerMicron])}]

source $::env(PROJECT_DIR)/flow/capture_registers.tcl

proc channel_side {iterm} {
  set macro [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  expr {abs($y - [$macro yMax]) < abs($y - [$macro yMin]) ? 1 : -1}
}

# CAPTURE REGISTERS
# Several registers share one stretch of pin edge, so they are packed into the first rows
# of the channel that run past the whole macro, nearest their pins, and held FIRM and
# untouched until timing repair is done. Left to the legalizer, they were pushed up to
# 230 um out of the channel by the logic that placement had already put there.
set core_x [[$block getCoreArea] xMin]
set site [expr {int(0.48 * [$block getDbUnitsPerMicron])}]
set capture_rows 3

proc capture_rows {box side count} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMin] > [$box xMin] || [$bounds xMax] < [$box xMax]} continue
    if {$side > 0 && [$bounds yMin] >= [$box yMax]} {
      lappend rows [list [$bounds yMin] [$row getOrient]]
    } elseif {$side < 0 && [$bounds yMax] <= [$box yMin]} {
      lappend rows [list [$bounds yMin] [$row getOrient]]
    }
  }
  lrange [lsort -integer -index 0 [expr {$side > 0 ? "-increasing" : "-decreasing"}] $rows] 0 $count-1
}

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set wanted {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set side [channel_side $iterm]
    foreach inst [capture_path [$iterm getNet] 3] {
      lappend wanted [list $x $side $inst]
    }
  }
  foreach side {1 -1} {
    set rows [capture_rows $box $side $capture_rows]
    set free [lrepeat [llength $rows] 0]
    foreach entry [lsort -integer -index 0 $wanted] {
      lassign $entry x entry_side inst
      if {$entry_side != $side} continue
      set width [[$inst getMaster] getWidth]
      set target [expr {($x - $width / 2 - $core_x) / $site * $site + $core_x}]
      set last [expr {([$box xMax] - $width - $core_x) / $site * $site + $core_x}]
      set target [expr {min($last, max($target, ([$box xMin] - $core_x + $site - 1) / $site * $site + $core_x))}]
      set best -1
      for {set row 0} {$row < [llength $rows]} {incr row} {
        set left [expr {max($target, [lindex $free $row])}]
        if {$left > $last} continue
        set cost [expr {$left - $target + $row * 2 * $row_height}]
        if {$best < 0 || $cost < $best_cost} {
          lassign [list $row $left $cost] best best_left best_cost
        }
      }
      lassign [lindex $rows $best] row_y orient
      $inst setOrient $orient
      $inst setLocation $best_left $row_y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      lset free $best [expr {$best_left + $width}]
      incr moved
    }
  }
}
puts "macro registers: $moved cells placed beside their macro pins"
