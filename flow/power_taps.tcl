# Each rail is fed at six taps on its outermost TopMetal2 straps, at 1/6, 1/2 and 5/6 of the
# core width on the north and south edges. Each tap becomes a pin of 10 x 10 um on the strap,
# and the points go to a report in the form that the sign-off configuration takes for
# power.sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set half [expr {5 * $dbu}]
set report [open $::env(REPORTS_DIR)/power_taps.txt w]
foreach {net_name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $use
  $bterm setIoType INOUT
  set taps {}
  foreach y [list [tcl::mathfunc::min {*}$centres] [tcl::mathfunc::max {*}$centres]] {
    foreach share {1 3 5} {
      set x [expr {([$core xMin] + [$core dx] * $share / 6) / 10 * 10}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
      $pin setPlacementStatus FIRM
      lappend taps [format {["TopMetal2", %.2f, %.2f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  puts $report "sources.$net_name = \[[join $taps {, }]\]"
}
close $report
