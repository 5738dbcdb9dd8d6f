# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# CLOCK BALANCE
# The tree builder balances each tap's tree and each clock gate's tree on its own, so the
# branches end at different times. A chain of buffers ahead of each branch brings its
# latest sink up to the latest of all, and the macro branches up to macro_lead before it.
set pad_cell sg13g2_buf_4
set macro_lead 0.300
set pad_rounds 4

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc repeater {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}
}

# The pin ahead of which a branch is padded: the input of its tap, or the clock pin of its
# clock gate.
proc branch_of {net} {
  global branch_of_net
  if {[info exists branch_of_net($net)]} { return $branch_of_net($net) }
  set branch ""
  set driver [clock_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set input [lmap iterm [$inst getITerms] {
      expr {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" ? $iterm : [continue]}
    }]
    if {[regexp {^clock_(macro_)?tap_} [$inst getName]]} {
      set branch [lindex $input 0]
    } elseif {![repeater [$inst getMaster]]} {
      set branch [$inst findITerm CLK]
    } elseif {[llength $input] == 1 && [[lindex $input 0] getNet] ne "NULL"} {
      set branch [branch_of [[lindex $input 0] getNet]]
    }
  }
  set branch_of_net($net) $branch
}

proc latest_by_branch {} {
  set latest {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set branch [branch_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$branch eq "" || $branch eq "NULL"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $latest $branch] || $arrival > [dict get $latest $branch]} {
      dict set latest $branch $arrival
    }
  }
  return $latest
}

proc add_pad {iterm cell} {
  global pad_count
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_pad_[incr pad_count]]
  set net [odb::dbNet_create $block clock_pad_${pad_count}_out]
  $net setSigType CLOCK
  # A trunk net is dont_touch, so it is opened for the change.
  set input [$iterm getNet]
  set kept [$input isDoNotTouch]
  $input setDoNotTouch 0
  $iterm disconnect
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "SIGNAL"} continue
    $pin connect [expr {[$pin getIoType] eq "INPUT" ? $input : $net}]
  }
  $iterm connect $net
  $input setDoNotTouch $kept
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Lays a branch's chain of pads out in a row from its pin towards the middle of the core,
# so that the legalizer keeps them in order and their wires short.
proc line_up {branch} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [[$branch getInst] getLocation] x y
  set step [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]
  set iterm $branch
  while 1 {
    set driver [clock_driver [$iterm getNet]]
    if {$driver eq "" || ![string match clock_pad_* [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    set x [expr {$x + $step * [[$inst getMaster] getWidth]}]
    $inst setLocation $x $y
    set iterm [lindex [lmap pin [$inst getITerms] {
      expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL" ? $pin : [continue]}
    }] 0]
  }
}

proc remove_pad {iterm} {
  set driver [clock_driver [$iterm getNet]]
  if {$driver eq "" || ![string match clock_pad_* [[$driver getInst] getName]]} { return 0 }
  set inst [$driver getInst]
  set net [$iterm getNet]
  set input [[lindex [lmap pin [$inst getITerms] {
    expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL" ? $pin : [continue]}
  }] 0] getNet]
  set kept [$input isDoNotTouch]
  $input setDoNotTouch 0
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $iterm connect $input
  $input setDoNotTouch $kept
  return 1
}

# The mean delay of a pad over all chains, from the arrivals at their two ends.
proc chain_delay {default} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_pad_* [$inst getName]]} continue
    set output [lindex [lmap pin [$inst getITerms] { expr {[$pin getIoType] eq "OUTPUT" ? $pin : [continue]} }] 0]
    set input [lindex [lmap pin [$inst getITerms] {
      expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL" ? $pin : [continue]}
    }] 0]
    set next [lindex [lmap pin [[$output getNet] getITerms] { expr {$pin ne $output ? $pin : [continue]} }] 0]
    set total [expr {$total + [get_property [sta::db_to_sta_pin $next] arrival_max_rise] \
      - [get_property [sta::db_to_sta_pin $input] arrival_max_rise]}]
    incr count
  }
  expr {$count ? $total / $count : $default}
}

set macro_branches {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict set macro_branches [branch_of [$iterm getNet]] 1
  }
}
# GATES MOVED UP
# Where the latest branches are clock gates, their clock pins move from the tree of their
# gate tap to the tap itself, which saves that tree's levels. This repeats while a gate
# still ends last.
set promote_band 0.100
proc gate_tap_net {net} {
  while 1 {
    set driver [clock_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match clock_gate_tap_* [$inst getName]]} { return $net }
    if {![repeater [$inst getMaster]]} { return "" }
    set net [[lindex [lmap pin [$inst getITerms] {
      expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL" ? $pin : [continue]}
    }] 0] getNet]
  }
}
set promoted {}
for {set round 0} {$round < 6} {incr round} {
  set latest [latest_by_branch]
  set order [lsort -stride 2 -index 1 -real -decreasing $latest]
  set limit [expr {[lindex $order 1] - $promote_band}]
  set moved 0
  foreach {branch arrival} $order {
    if {$arrival < $limit} break
    if {[dict exists $promoted $branch] || [regexp {^clock_} [[$branch getInst] getName]]} continue
    set net [gate_tap_net [$branch getNet]]
    if {$net eq "" || $net eq [$branch getNet]} continue
    $branch disconnect
    $branch connect $net
    dict set promoted $branch 1
    incr moved
  }
  if {!$moved} break
  detailed_placement
  estimate_parasitics -placement
}
puts "clock balance: [dict size $promoted] clock gates moved up to their gate taps"

set latest [latest_by_branch]
set target [tcl::mathfunc::max {*}[dict values [dict filter $latest script {branch arrival} {
  expr {![dict exists $macro_branches $branch]}
}]]]
puts "clock balance: [dict size $latest] branches, latest sink at [format %.3f $target] ns"

# Each round measures every branch again, since pads also change the loads of the trunk,
# and adds or removes pads for the rest. The pad delay is that of the chains already made.
set ::pad_count 0
set pad_delay 0.120
for {set round 0} {$round < $pad_rounds} {incr round} {
  set changed 0
  dict for {branch arrival} $latest {
    set goal [expr {[dict exists $macro_branches $branch] ? $target - $macro_lead : $target}]
    set count [expr {int(round(($goal - $arrival) / $pad_delay - 0.25))}]
    for {set pad 0} {$pad < $count} {incr pad} {
      add_pad $branch $pad_cell
      incr changed
    }
    for {set pad 0} {$pad < -$count && [remove_pad $branch]} {incr pad} {
      incr changed
    }
  }
  puts "clock balance: round [expr {$round + 1}] changed $changed pads"
  if {!$changed} break
  dict for {branch arrival} $latest { line_up $branch }
  detailed_placement
  estimate_parasitics -placement
  set latest [latest_by_branch]
  set pad_delay [chain_delay $pad_delay]
}
# Repair may size or move no cell of the clock network, or the balance is lost.
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [clock_driver $net]
  if {$driver ne "" && [repeater [[$driver getInst] getMaster]]} { lappend clock_cells [[$driver getInst] getName] }
}
set_dont_touch [get_cells $clock_cells]
detailed_placement
set arrivals [dict values [latest_by_branch]]
puts "clock balance: $::pad_count pads made, [llength $clock_cells] clock cells kept,\
  branches end [format %.3f [tcl::mathfunc::min {*}$arrivals]] to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns"

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
puts "clock balance: after repair, branches end [format %.3f [tcl::mathfunc::min {*}[dict values [latest_by_branch]]]]\
  to [format %.3f [tcl::mathfunc::max {*}[dict values [latest_by_branch]]]] ns"
