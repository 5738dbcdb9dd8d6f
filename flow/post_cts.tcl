# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# CLOCK BALANCE
# The tree builder balances each tap's tree and each clock gate's tree on its own, so the
# branches end at different times. A chain of buffers ahead of each branch brings its
# latest sink up to the latest of all. A macro tap's branch holds its capture registers, so
# its chain is common to the macros and the registers, and the macros' lead over them is set
# below the tap (CAPTURE LEAD).
set pad_cell sg13g2_buf_2
set pad_rounds 6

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

# The pin ahead of which a branch is padded. At the top level that is the input of its tap.
# Below, it is the clock pin of a clock gate, or for free registers the input of the highest
# tree buffer with no gate under it. A tap's branch holds the others, so the taps are padded
# first, counting every register below them.
proc has_gate {net} {
  global has_gate_net
  if {[info exists has_gate_net($net)]} { return $has_gate_net($net) }
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {gcp} [$master getName]]} {
      set found 1
      break
    }
    if {[repeater $master]} {
      set output [clock_output [$iterm getInst]]
      if {$output ne "" && [has_gate [$output getNet]]} {
        set found 1
        break
      }
    }
  }
  set has_gate_net($net) $found
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc branch_of {net level} {
  global branch_of_net
  if {[info exists branch_of_net($level,$net)]} { return $branch_of_net($level,$net) }
  set branch ""
  set driver [clock_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set input [lmap iterm [$inst getITerms] {
      expr {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" ? $iterm : [continue]}
    }]
    if {[regexp {^clock_(macro_)?tap_} [$inst getName]]} {
      set branch [lindex $input 0]
    } elseif {![repeater [$inst getMaster]] && $level eq "gate"} {
      set branch [$inst findITerm CLK]
    } elseif {![repeater [$inst getMaster]]} {
      set clock_input [$inst findITerm CLK]
      if {$clock_input ne "NULL" && [$clock_input getNet] ne "NULL"} {
        set branch [branch_of [$clock_input getNet] $level]
      }
    } elseif {[llength $input] == 1 && [[lindex $input 0] getNet] ne "NULL"} {
      set above [[lindex $input 0] getNet]
      set above_driver [clock_driver $above]
      if {$level eq "gate" && ![has_gate $net] && $above_driver ne ""
          && [repeater [[$above_driver getInst] getMaster]] && [has_gate $above]} {
        set branch [lindex $input 0]
      } else {
        set branch [branch_of $above $level]
      }
    }
  }
  set branch_of_net($level,$net) $branch
}

proc latest_by_branch {{level gate}} {
  set latest {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set branch [branch_of [[sta::sta_to_db_pin $pin] getNet] $level]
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

# The number of pads in the chain directly ahead of a branch's pin.
proc pads_ahead {iterm} {
  set count 0
  while 1 {
    set driver [clock_driver [$iterm getNet]]
    if {$driver eq "" || ![string match clock_pad_* [[$driver getInst] getName]]} { return $count }
    incr count
    set iterm [lindex [lmap pin [[$driver getInst] getITerms] {
      expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL" ? $pin : [continue]}
    }] 0]
  }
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

# FANOUT SPLIT
# The tree builder leaves some listed nets with more than eight loads: small taps get no
# tree, and a wide tap gets more top buffers than the fanout limit of 8. Their loads are cut
# into groups of at most eight by halving along the longer side, and a buffer at each
# group's centre drives it. This repeats on the same net while it still has over eight.
set split_cell sg13g2_buf_8
set ::split_count 0
proc net_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }
}
proc load_groups {loads} {
  if {[llength $loads] <= 8} { return [list $loads] }
  set xs [lmap iterm $loads { lindex [pin_location $iterm] 0 }]
  set ys [lmap iterm $loads { lindex [pin_location $iterm] 1 }]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 0 [lmap iterm $loads { list [lindex [pin_location $iterm] $index] $iterm }]]
  set half [expr {[llength $sorted] / 2}]
  concat [load_groups [lmap item [lrange $sorted 0 $half-1] { lindex $item 1 }]] \
    [load_groups [lmap item [lrange $sorted $half end] { lindex $item 1 }]]
}
proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc split_net {net cell} {
  global split_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach group [load_groups [net_loads $net]] {
    set inst [odb::dbInst_create $block $master clock_split_[incr split_count]]
    set output [odb::dbNet_create $block clock_split_${split_count}_out]
    $output setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $group {
      lassign [pin_location $iterm] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      set sink [$iterm getInst]
      set sink_kept [$sink isDoNotTouch]
      $sink setDoNotTouch 0
      $iterm disconnect
      $iterm connect $output
      $sink setDoNotTouch $sink_kept
    }
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] ne "SIGNAL"} continue
      $pin connect [expr {[$pin getIoType] eq "INPUT" ? $net : $output}]
    }
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
  }
  $net setDoNotTouch $kept
}
# GATES UP THE TREE
# The tree builder hangs a tap's clock gates at the level of its registers, so each gated
# register ends a gate delay and the gate's own tree later than the tap's free registers: 0.5
# to 0.7 ns at slow before the pads in the layout of run 013, whose balance then put 2,627 of
# its 4,533 pads ahead of free registers. Each gate moves up the builder's tree to the highest
# net of the same polarity below its tap, behind a buffer that drives up to eight gates of that
# net, and builder cells left without a load go.
set gate_feed_cell sg13g2_buf_8
set ::feed_count 0
proc builder_cell {inst} {
  expr {$inst ne "" && [regexp {^clkbuf_} [$inst getName]] && [repeater [$inst getMaster]]}
}
proc driver_inst {net} {
  set driver [clock_driver $net]
  expr {$driver eq "" ? "" : [$driver getInst]}
}
proc signal_input {inst} {
  lindex [lmap pin [$inst getITerms] {
    expr {[$pin getIoType] eq "INPUT" && [$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" ? $pin : [continue]}
  }] 0
}
set lifted {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {gcp} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  set best $net
  set inverted 0
  set driver [driver_inst $net]
  while {[builder_cell $driver]} {
    if {[[lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_inverter]} {
      set inverted [expr {!$inverted}]
    }
    set input [signal_input $driver]
    if {$input eq ""} break
    set net [$input getNet]
    if {!$inverted} { set best $net }
    set driver [driver_inst $net]
  }
  if {$best ne [$clock_pin getNet]} {
    dict lappend lifted [$best getName] $clock_pin
  }
}
set block [ord::get_db_block]
set moved 0
dict for {name pins} $lifted {
  set net [$block findNet $name]
  foreach group [load_groups $pins] {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $gate_feed_cell] clock_gate_feed_[incr ::feed_count]]
    set output [odb::dbNet_create $block clock_gate_feed_${::feed_count}_out]
    $output setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $group {
      lassign [pin_location $iterm] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      set old [$iterm getNet]
      set kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $kept
      $iterm connect $output
      incr moved
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] ne "SIGNAL"} continue
      $pin connect [expr {[$pin getIoType] eq "INPUT" ? $net : $output}]
    }
    $net setDoNotTouch $kept
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
  }
}
# Builder cells whose output drives nothing now go, and then those above them.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![builder_cell $inst]} continue
    set output [clock_output $inst]
    if {$output ne "" && [llength [net_loads [$output getNet]]] > 0} continue
    if {$output ne ""} {
      set net [$output getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    } else {
      odb::dbInst_destroy $inst
    }
    incr removed
    set again 1
  }
}
puts "clock balance: $moved clock gates moved up their trees behind $::feed_count buffers, $removed tree cells left without a load removed"
detailed_placement
estimate_parasitics -placement


foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  while {[llength [net_loads $net]] > 8} {
    split_net $net $split_cell
  }
}
puts "clock balance: $::split_count buffers split clock nets over a fanout of 8"
detailed_placement
estimate_parasitics -placement

# REGISTERS APART FROM GATES
# A leaf net can drive registers beside a clock gate, whose own tree ends later. Such
# registers move behind a buffer of their own, so that they can be padded apart.
set ::apart_count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set gates 0
  set free {}
  foreach iterm [net_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {gcp} [$master getName]]} {
      incr gates
    } elseif {![repeater $master] && ![$master isBlock]} {
      lappend free $iterm
    }
  }
  if {$gates == 0 || [llength $free] == 0} continue
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $split_cell] clock_apart_[incr ::apart_count]]
  set output [odb::dbNet_create $block clock_apart_${::apart_count}_out]
  $output setSigType CLOCK
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $free {
    $iterm disconnect
    $iterm connect $output
  }
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "SIGNAL"} continue
    $pin connect [expr {[$pin getIoType] eq "INPUT" ? $net : $output}]
  }
  $net setDoNotTouch $kept
  lassign [pin_location [lindex $free 0]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "clock balance: $::apart_count buffers set registers apart from clock gates"
detailed_placement
estimate_parasitics -placement

# LEAF SIZES
# The builder drove most register clusters with 16-strength cells (2,079 inv_16 and 1,622
# buf_16 of the 6,727 leaves of run 013's layout, for about six pins over 90 um each), which
# made the tree 0.283 mm2. Each leaf cell takes the next smaller size of its kind while the
# slowest edge at its registers stays within leaf_slew at slow on the placement's wires, two
# steps at most; the pads below then balance the branches again. 0.16 ns at slow is about
# 0.11 ns at typical, where the clock pins' edges are held to 150 ps.
set leaf_slew 0.160
set smaller {sg13g2_inv_16 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_4 sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4}
proc load_slew {net} {
  set slew 0.0
  foreach iterm [net_loads $net] {
    set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
  }
  return $slew
}
proc leaf_cell {inst} {
  if {![builder_cell $inst]} { return 0 }
  set output [clock_output $inst]
  if {$output eq ""} { return 0 }
  foreach iterm [net_loads [$output getNet]] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [repeater $master] || [regexp {gcp} [$master getName]]} { return 0 }
  }
  return 1
}
set resized 0
for {set step 0} {$step < 2} {incr step} {
  set swapped {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $smaller $master] || ![leaf_cell $inst]} continue
    $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
    lappend swapped [list $inst $master]
  }
  estimate_parasitics -placement
  set back 0
  foreach entry $swapped {
    lassign $entry inst master
    if {[load_slew [[clock_output $inst] getNet]] > $leaf_slew} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr back
    }
  }
  estimate_parasitics -placement
  incr resized [expr {[llength $swapped] - $back}]
  puts "clock balance: leaf sizes step [expr {$step + 1}]: [llength $swapped] tried, $back put back"
}
puts "clock balance: $resized leaf cells made smaller"
detailed_placement
estimate_parasitics -placement

# CAPTURE LEAD
# Below its macro tap, a macro's clock pins must lead the capture registers at slow, which
# the read path needs at 5.882 ns: access, setup and uncertainty leave -0.076 ns for the case
# tables and -0.184 ns for the two-port macros, whose read port is 0.11 ns slower, and the 5%
# derates act on both parts below the tap. Where the capture tree alone gives less, pads go
# ahead of the capture tap. Where it gives over 0.12 ns more, as the case tables' trees of 128
# registers do, pads go ahead of the macro pins, since every ns of lead beyond the need is
# skew between the macros and the latest register.
set capture_lead {1P 0.300 2P 0.400}
set lead_window 0.120
set pad_delay_estimate 0.120
proc clock_pins_below {net} {
  set pins {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[repeater [$inst getMaster]]} {
      set output [clock_output $inst]
      if {$output ne ""} { lappend pins {*}[clock_pins_below [$output getNet]] }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}
proc arrivals {pins} {
  lmap iterm $pins { get_property [sta::db_to_sta_pin $iterm] arrival_max_rise }
}
# For each capture tap: its input, the macro tap's net, the macro kind and the lead.
proc capture_leads {} {
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_capture_tap_* [$inst getName]]} continue
    set input [signal_input $inst]
    set net [$input getNet]
    while {[string match clock_pad_* [[driver_inst $net] getName]]} {
      set net [[signal_input [driver_inst $net]] getNet]
    }
    set macros [lmap iterm [clock_pins_below $net] {
      expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
    }]
    set registers [clock_pins_below [[clock_output $inst] getNet]]
    if {![llength $macros] || ![llength $registers]} continue
    set kind [expr {[string match *_2P_* [[[[lindex $macros 0] getInst] getMaster] getName]] ? "2P" : "1P"}]
    set lead [expr {[tcl::mathfunc::min {*}[arrivals $registers]] - [tcl::mathfunc::max {*}[arrivals $macros]]}]
    lappend leads [list $input $net $kind $lead]
  }
  return $leads
}
# A pad beside the driver of a net, ahead of every macro clock pin on it.
proc pad_macro_pins {net cell} {
  set pins [lmap iterm [net_loads $net] { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]
  set kept [lmap iterm $pins { [$iterm getInst] isDoNotTouch }]
  foreach iterm $pins { [$iterm getInst] setDoNotTouch 0 }
  set pad [add_pad [lindex $pins 0] $cell]
  set output [[clock_output $pad] getNet]
  foreach iterm [lrange $pins 1 end] {
    $iterm disconnect
    $iterm connect $output
  }
  foreach iterm $pins flag $kept { [$iterm getInst] setDoNotTouch $flag }
  lassign [[driver_inst $net] getLocation] x y
  $pad setLocation $x $y
  return $output
}
set ::pad_count 0
set lead_pads 0
set trim_pads 0
foreach entry [capture_leads] {
  lassign $entry input net kind lead
  set need [dict get $capture_lead $kind]
  set count [expr {int(ceil(($need - $lead) / $pad_delay_estimate))}]
  for {set pad 0} {$pad < $count} {incr pad} {
    add_pad $input $pad_cell
    incr lead_pads
  }
  if {$count > 0} { line_up $input }
  if {$lead > $need + $lead_window} {
    set trim [expr {int(($lead - $need) / $pad_delay_estimate)}]
    for {set pad 0} {$pad < $trim} {incr pad} {
      set net [pad_macro_pins $net $pad_cell]
      incr trim_pads
    }
  }
}
detailed_placement
estimate_parasitics -placement
foreach kind {1P 2P} {
  set leads [lmap entry [capture_leads] { expr {[lindex $entry 2] eq $kind ? [lindex $entry 3] : [continue]} }]
  puts "clock balance: $kind macros lead their capture registers by [format %.3f [tcl::mathfunc::min {*}$leads]]\
    to [format %.3f [tcl::mathfunc::max {*}$leads]] ns over [llength $leads] macro taps"
}
puts "clock balance: $lead_pads pads ahead of capture taps, $trim_pads ahead of macro pins"

set latest [latest_by_branch]
set target [tcl::mathfunc::max {*}[dict values $latest]]
puts "clock balance: [dict size $latest] branches, latest sink at [format %.3f $target] ns"

# Each round measures every branch again, since pads also change the loads of the trunk,
# and adds or removes pads for the rest. The pad delay is that of the chains already made.
# The taps go first, then the clock gates below them, whose taps no longer change.
# A pad's input is a fraction of a tap's, so the trunk speeds up as the taps get their pads,
# the latest tap with it. The target at the top level is therefore measured again in each
# round as the latest arrival less the pads ahead of its tap: in the first layout of the
# refitted outline, a target kept from before the pads left every sink behind at least one
# pad and the whole tree 0.2 ns later than its latest branch needed.
set pad_delay 0.120
foreach level {top gate} {
  for {set round 0} {$round < $pad_rounds} {incr round} {
    set latest [latest_by_branch $level]
    if {$level eq "top"} {
      set natural {}
      dict for {branch arrival} $latest {
        lappend natural [expr {$arrival - [pads_ahead $branch] * $pad_delay}]
      }
      set target [tcl::mathfunc::max {*}$natural]
      puts "clock balance: top round [expr {$round + 1}] target [format %.3f $target] ns"
    }
    set changed 0
    dict for {branch arrival} $latest {
      if {$level eq "gate" && [regexp {^clock_(macro_)?tap_} [[$branch getInst] getName]]} continue
      set count [expr {int(round(($target - $arrival) / $pad_delay - 0.25))}]
      for {set pad 0} {$pad < $count} {incr pad} {
        add_pad $branch $pad_cell
        incr changed
      }
      for {set pad 0} {$pad < -$count && [remove_pad $branch]} {incr pad} {
        incr changed
      }
    }
    puts "clock balance: $level round [expr {$round + 1}] changed $changed pads"
    if {!$changed} break
    dict for {branch arrival} $latest { line_up $branch }
    detailed_placement
    estimate_parasitics -placement
    set pad_delay [chain_delay $pad_delay]
  }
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
set leads [lmap entry [capture_leads] { lindex $entry 3 }]
puts "clock balance: macros lead their capture registers by [format %.3f [tcl::mathfunc::min {*}$leads]]\
  to [format %.3f [tcl::mathfunc::max {*}$leads]] ns"

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
puts "clock balance: after repair, branches end [format %.3f [tcl::mathfunc::min {*}[dict values [latest_by_branch]]]]\
  to [format %.3f [tcl::mathfunc::max {*}[dict values [latest_by_branch]]]] ns"
