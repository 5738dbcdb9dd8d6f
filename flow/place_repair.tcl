# SETUP REPAIR
# Placement keeps none of the buffers of its timing mode, because they were strung into
# chains that the repair could not undo, so setup is repaired once here on legal cells.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# CAPTURE REGISTERS
# From here on the capture registers may be resized and the tree builder must reach them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "place repair: $released capture cells released"
estimate_parasitics -placement

# MACRO TIE CELLS
# The layout tool gives every tied macro input a tie cell of its own (4,556 on the 24 macros,
# most of them the 2P macros' B-port and BIST write-data and mask pins). A tie cell serves up
# to eight tied pins of one macro, of the same value and within 40 um along its edge, and
# stands beside them; the others go. The shared tie nets are kept from the repairs, which
# would otherwise give each pin its own cell again.
set tie_span 40.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set tie_before 0
set tie_after 0
set shared_nets {}
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set tied {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set tie [tie_driver $net]
    if {$tie eq "" || [llength [$net getITerms]] != 2} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend tied [[$tie getMaster] getName] [list $x $y $iterm $tie]
  }
  dict for {master pins} $tied {
    set pins [lsort -integer -index 0 $pins]
    set group {}
    foreach pin [concat $pins [list {}]] {
      if {[llength $group] && ($pin eq "" || [llength $group] == 8
          || [lindex $pin 0] - [lindex $group 0 0] > $tie_span * $dbu)} {
        # Keep the tie cell nearest the middle of the group.
        set middle [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
        set keep [lindex [lsort -integer -index 0 [lmap entry $group {
          list [expr {abs([lindex [[lindex $entry 3] getLocation] 0] - $middle)}] [lindex $entry 3]
        }]] 0 1]
        set kept_net [[lindex [lmap p [$keep getITerms] { expr {[$p getIoType] eq "OUTPUT" ? $p : [continue]} }] 0] getNet]
        foreach entry $group {
          set tie [lindex $entry 3]
          incr tie_before
          if {$tie eq $keep} continue
          set iterm [lindex $entry 2]
          set old [$iterm getNet]
          $iterm disconnect
          $iterm connect $kept_net
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
        }
        # The placer had left these tie cells anywhere, 80 um or more from their pins for most
        # (run 013's layout), so the kept one moves to the middle of its pins and is legalized.
        $keep setLocation $middle [lindex $group 0 1]
        incr tie_after
        lappend shared_nets [$kept_net getName]
        set_dont_touch [get_cells [$keep getName]]
        set group {}
      }
      if {$pin ne ""} { lappend group $pin }
    }
  }
}
set_dont_touch [get_nets $shared_nets]
puts "macro ties: $tie_before tie cells on macro inputs became $tie_after"
detailed_placement
check_placement -verbose
