# LIBRARIES
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# ROUTED DESIGN
read_db $::env(ECO_ODB)
read_sdc [file rootname $::env(ECO_ODB)].sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
# The layout tool's repair settings, where the tools' make include names a file of them.
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} { source $::env(REPAIR_SETTINGS_TCL) }
set block [ord::get_db_block]

# SLACK TABLE
set report [open $::env(REPORTS_DIR)/eco.rpt w]
puts $report [format "%-7s %-11s %-6s %10s %12s %10s %12s" stage parasitics corner \
  "setup wns" "setup tns" "hold wns" "hold tns"]

proc report_slack {report stage parasitics} {
  foreach corner $::env(CORNERS) {
    set line [format "%-7s %-11s %-6s %10.3f %12.2f %10.3f %12.2f" $stage $parasitics $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $line
    puts $report $line
  }
}

# The rules hold one nominal model. Each corner reads a copy with the capacitance unit scaled
# as in the corner settings, which is how sign-off makes its slow and fast files.
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    set scaled [file rootname $spef]_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT [dict get $::corner_scale $corner] PF/" $spef > $scaled
    read_spef -corner $corner $scaled
    file delete $scaled
  }
}

# PARASITICS
# The router's own extraction is always read, and sign-off's files replace it where the
# folder has one for every corner. A file of another layout would leave some nets with the
# wrong wires and no error, so each file must hold exactly as many nets as have wires here.
define_process_corner -ext_model_index 0 X
extract_wires $::env(OBJECTS_DIR)/eco_before.spef
report_slack $report before router

set spef_files {}
if {[info exists ::env(ECO_SPEF_DIR)] && [glob -nocomplain -directory $::env(ECO_SPEF_DIR) *.spef] ne ""} {
  set wired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr wired
    }
  }
  foreach corner $::env(CORNERS) {
    set found [glob -nocomplain -directory $::env(ECO_SPEF_DIR) ${corner}_*.spef]
    if {[llength $found] != 1} {
      error "eco: expected one ${corner}_*.spef in $::env(ECO_SPEF_DIR), found [llength $found]"
    }
    set nets [exec grep -c {^\*D_NET} [lindex $found 0]]
    if {$nets != $wired} {
      error "eco: [lindex $found 0] has $nets nets and the database $wired wired nets, so it belongs to another layout"
    }
    dict set spef_files $corner [lindex $found 0]
  }
}
dict for {corner spef} $spef_files {
  read_spef -corner $corner $spef
}
if {[dict size $spef_files] > 0} {
  report_slack $report before sign-off
}

# CELL STATE
# Master, place and connections of every cell, to find what a repair round changed.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins
}

# CHANGED NETS
# The nets on the pins of new, resized and removed cells, and on pins that were connected anew.
proc changed_nets {before} {
  set block [ord::get_db_block]
  set touched {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {![dict exists $before $name]} {
      incr added
      foreach {pin net} [lindex $state 3] {
        dict set touched $net 1
      }
      continue
    }
    set old [dict get $before $name]
    dict unset before $name
    if {[lrange $old 0 2] ne [lrange $state 0 2]} {
      incr resized
      foreach {pin net} [concat [lindex $old 3] [lindex $state 3]] {
        dict set touched $net 1
      }
      continue
    }
    set old_pins [lindex $old 3]
    set new_pins [lindex $state 3]
    foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
      set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
      set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
      if {$old_net ne $new_net} {
        dict set touched $old_net 1
        dict set touched $new_net 1
      }
    }
  }
  set removed [dict size $before]
  dict for {name state} $before {
    foreach {pin net} [lindex $state 3] {
      dict set touched $net 1
    }
  }
  dict unset touched ""
  list [dict keys $touched] $added $resized $removed
}

# REPAIR ROUNDS
# A round repairs on the parasitics in hand, routes what it changed and extracts the routed
# wires again. The first round times with sign-off's files. Its new nets are routed only
# after it, and in run 009e their detours took back most of the setup that it had gained,
# so a second round repairs timing again on the router's extraction of the routed result,
# which read within 0.05 ns of sign-off's (runs/008). In run 011b the first round's design
# repair put single-strength buffers on macro outputs whose routed wires then missed setup.
# Design repair runs in the first round only: in the second it buffered a reset net into a
# -1.5 ns recovery path. Rounds stop once setup and hold are met.
set rounds $::env(ECO_ROUNDS)
set changes {}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set round 1} {$round <= $rounds} {incr round} {
  if {$round > 1 && [worst_slack -max] >= 0 && [worst_slack -min] >= 0} break

  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  # Slew, capacitance and fanout first, then setup and hold. ECO_REPAIR_ARGS keeps the repair
  # from moving cells and copying registers, where the layout tool would otherwise do so.
  global_route -start_incremental
  if {$round == 1} {
    source $::env(PROJECT_DIR)/flow/eco_clock.tcl
  }
  if {$round == 1} {
    repair_design -verbose
  }
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    {*}$::env(ECO_REPAIR_ARGS) -verbose
  # ECO_HOLD_ARGS holds the layout tool's settings for hold repair alone (tools/tools.mk).
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_REPAIR_ARGS) \
    {*}[expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}] -verbose

  # Cells of unchanged master are locked, so only new and resized cells take legal sites.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  lassign [changed_nets $before] touched added resized removed

  # The incremental session takes the wires off the changed nets itself and keeps their global
  # routes. Wires that it leaves on them are destroyed after the session, not before, because
  # a net without wires at that point is routed globally anew and takes longer detours.
  global_route -end_incremental
  set stale 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stale
    }
  }
  detailed_route {*}$route_args

  # Rerouted nets can break antenna rules again.
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_wires $::env(OBJECTS_DIR)/eco_round_$round.spef
  report_slack $report "round $round" router
  lappend changes "round $round: $added added, $resized resized, $removed removed, [llength $touched] nets\
    changed, wires destroyed after the session: $stale"
}

# REROUTED NETS
# Nets whose routed wires sign-off's routing check flagged, rerouted by destroying their wires
# and routing them again on their global routes. On the layout of commit b303784 (run 013)
# the check found one Metal2 spacing miss on net407728, which joins a lane-bank-7 macro's
# B_BIST_ADDR[4] pin to its buffer: the main flow's router had joined two parallel Metal2 stubs
# 0.075 um apart with patches that left a 0.005 um slit. The router's own check passes it.
# Routed again alone, the net takes one bend from its Via2 to the pin, and the checker that
# sign-off uses finds nothing there (runs/013). The names belong to one layout, and a name that
# the design no longer holds stops the stage, so the list is emptied whenever the layout before
# the ECO changes, and filled again only from sign-off's routing report on the new one. It is
# empty for the layout of release 1.2 (runs/014).
set reroute_nets {}
set rerouted 0
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute: the design holds no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
set reroute_report $::env(REPORTS_DIR)/5_reroute_drc.rpt
if {$rerouted > 0} {
  detailed_route -output_drc $reroute_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
lappend changes "rerouted: $rerouted nets ([join $reroute_nets {, }])"

# CHECKS
check_placement -verbose
set routed [expr {[design_is_routed] ? "yes" : "no"}]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
set violations 0
foreach file [concat [list $drc_report] [expr {$rerouted > 0 ? [list $reroute_report] : {}}]] {
  set drc [open $file]
  incr violations [llength [lsearch -all [split [read $drc] "\n"] "violation type*"]]
  close $drc
}

puts $report ""
foreach line $changes {
  puts $report $line
}
puts $report "routed: $routed"
puts $report "router violations: $violations"
puts $report "antenna violations: $antennas"
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
