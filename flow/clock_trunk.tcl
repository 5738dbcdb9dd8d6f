# The clock trunk of the plan, built ahead of the tree builder: inverters from clk at the
# southwest corner east along the south band, a spine up each strip at about every 700 um,
# and a tap every 380 um up each spine that drives the registers and clock gates of its rows.
# Clock gates are copied to sit among their registers, and macro pairs get taps of their own,
# which also clock the pairs' capture registers behind a capture tap.
# South trunk wires take double width and spacing, all trunk cells and wires are kept from the
# repairs, and the tree builder then builds only the trees below the taps.

# SETTINGS
set trunk_cell sg13g2_inv_16
set tap_cells {sg13g2_buf_16 sg13g2_inv_16}
set capture_tap_cell sg13g2_buf_8
set trunk_pitch 1000.0
set foot_merge 300.0
set spine_spacing 700.0
set tap_pitch 380.0
set halo 12.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $core_box core_x0 core_y0 core_x1 core_y1
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

proc microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

proc pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [microns [[$iterm getInst] getBBox]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc centre {pins} {
  set count [llength $pins]
  list [expr {[::tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / $count}] \
    [expr {[::tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / $count}]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

# Moves a point out of the macros and their halo by the shortest step across or along.
proc free_spot {x y boxes core_box} {
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  for {set step 0} {$step < 8} {incr step} {
    set blocking {}
    foreach box $boxes {
      if {[inside $x $y $box]} { set blocking $box; break }
    }
    if {$blocking eq ""} { return [list $x $y] }
    lassign $blocking x0 y0 x1 y1
    set best {}
    foreach candidate [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
                         [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]] {
      lassign $candidate cx cy
      if {$cx < $core_x0 || $cx > $core_x1 || $cy < $core_y0 || $cy > $core_y1} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
    }
    lassign $best distance x y
  }
  error "clock trunk: no free place near $x $y"
}

# The x nearest to the given one at which a vertical line from y0 to y1 misses every macro.
proc free_line {x y0 y1 boxes} {
  set crossed [lmap box $boxes {
    expr {[lindex $box 1] < $y1 && [lindex $box 3] > $y0 ? $box : [continue]}
  }]
  set candidates [list $x]
  foreach box $crossed {
    lappend candidates [expr {[lindex $box 0] - 1}] [expr {[lindex $box 2] + 1}]
  }
  set best {}
  foreach candidate $candidates {
    set clear 1
    foreach box $crossed {
      if {$candidate > [lindex $box 0] && $candidate < [lindex $box 2]} { set clear 0 }
    }
    if {$clear && ($best eq "" || abs($candidate - $x) < abs($best - $x))} { set best $candidate }
  }
  return $best
}

# MACROS AND THEIR CLOCK PINS
set macros {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins $inst $iterm
  }
}
set macros [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
  [dict keys $macro_pins]]
set boxes [lmap inst $macros {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}]

# Stacks are macros that overlap in x. The two largest are the macro columns.
set stacks {}
foreach inst $macros {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  if {[llength $stacks] && $x0 < [lindex $stacks end 1]} {
    lset stacks end 1 [expr {max($x1, [lindex $stacks end 1])}]
    lset stacks end 2 [concat [lindex $stacks end 2] [list $inst]]
  } else {
    lappend stacks [list $x0 $x1 [list $inst]]
  }
}
set columns [lsort -real -index 0 \
  [lrange [lsort -decreasing -command {apply {{a b} { expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]} }}} $stacks] 0 1]]
if {[llength $columns] != 2} {
  error "clock trunk: expected two macro columns, found [llength $columns]"
}
lassign [lindex $columns 0] column_a_x0 column_a_x1
lassign [lindex $columns 1] column_b_x0 column_b_x1

# STRIPS
set strips [list \
  west [list $core_x0 $column_a_x0] \
  column_a [list $column_a_x0 $column_a_x1] \
  middle [list $column_a_x1 $column_b_x0] \
  column_b [list $column_b_x0 $column_b_x1] \
  east [list $column_b_x1 $core_x1]]

proc strip_of {x strips} {
  foreach {name edges} $strips {
    if {$x < [lindex $edges 1]} { return $name }
  }
  return [lindex $strips end-1]
}

# CHANNELS
# The clock pins of a facing pair lie in the channel between its macros, so pins of one stack
# less than 100 um apart in y share a channel, and its macro tap sits at their centre.
set channels {}
foreach stack $stacks {
  set pins {}
  foreach inst [lindex $stack 2] {
    foreach iterm [dict get $macro_pins $inst] {
      lappend pins [list {*}[pin_location $iterm] $iterm]
    }
  }
  set group {}
  foreach pin [lsort -real -index 1 $pins] {
    if {[llength $group] && [lindex $pin 1] - [lindex $group end 1] > 100.0} {
      lappend channels $group
      set group {}
    }
    lappend group $pin
  }
  lappend channels $group
}

# TAP ROWS
# Taps stand in rows across each strip. In a macro column the channels take the place of
# the rows that would fall on the macros.
set row_count [expr {max(1, int(round(($core_y1 - $core_y0) / $tap_pitch)))}]
set regular_rows [lmap row [lsearch -all [lrepeat $row_count 0] 0] {
  expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $row_count}
}]
set rows {}
foreach {strip edges} $strips {
  lassign $edges x0 x1
  set ys {}
  foreach stack $stacks {
    lassign $stack stack_x0 stack_x1 stack_macros
    if {[strip_of [expr {($stack_x0 + $stack_x1) / 2}] $strips] ne $strip || $stack_x1 - $stack_x0 < 0.8 * ($x1 - $x0)} continue
    set stack_y0 [tcl::mathfunc::min {*}[lmap inst $stack_macros { lindex [microns [$inst getBBox]] 1 }]]
    set stack_y1 [tcl::mathfunc::max {*}[lmap inst $stack_macros { lindex [microns [$inst getBBox]] 3 }]]
    foreach channel $channels {
      lassign [centre $channel] channel_x channel_y
      if {$channel_x > $stack_x0 && $channel_x < $stack_x1} { lappend ys $channel_y }
    }
    set regular_rows_here [lmap y $regular_rows {
      expr {$y > $stack_y0 - $halo && $y < $stack_y1 + $halo ? [continue] : $y}
    }]
  }
  if {![info exists regular_rows_here]} { set regular_rows_here $regular_rows }
  dict set rows $strip [lsort -real [concat $ys $regular_rows_here]]
  unset regular_rows_here
}

# SPINES
# A strip gets a spine for every spine_spacing of its width, each on the line nearest its
# place that misses the macros, from the south trunk north. A spine node drives the taps of
# the rows around it, at most two rows apart.
set trunk_y [expr {$core_y0 + 10.0}]
set spines {}
foreach {strip edges} $strips {
  lassign $edges x0 x1
  set groups [list [list $trunk_y {}]]
  foreach y [dict get $rows $strip] {
    lassign [lindex $groups end] group_y group_rows
    if {$y - $trunk_y < 0.75 * $tap_pitch || ([llength $group_rows] && $y - [lindex $group_rows 0] < 1.2 * $tap_pitch)} {
      lset groups end 1 [concat $group_rows $y]
    } else {
      lappend groups [list {} $y]
    }
  }
  set groups [lmap group $groups {
    lassign $group group_y group_rows
    if {$group_y eq ""} { set group_y [expr {[::tcl::mathop::+ {*}$group_rows] / [llength $group_rows]}] }
    list $group_y $group_rows
  }]
  set count [expr {max(1, int(round(($x1 - $x0) / $spine_spacing)))}]
  for {set index 0} {$index < $count} {incr index} {
    set x [free_line [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / $count}] $trunk_y $core_y1 $boxes]
    lappend spines [list $strip[expr {$count > 1 ? "_$index" : ""}] $strip $x $groups]
  }
}

# NODES
# A node is a trunk cell with its place, its driver and the number of inversions from the
# clock pin up to its output, modulo 2. The south trunk runs east from a root cell at the
# clock pin, through the foot of every spine.
set inverting [[lindex [get_lib_cells */$trunk_cell] 0] is_inverter]
lassign [microns [$clock_port getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
set root_x [expr {max($core_x0, min($core_x1, ($pin_x0 + $pin_x1) / 2))}]
set nodes [dict create clock_trunk_root [list $root_x $trunk_y {} $inverting]]
# Spines closer than foot_merge share a foot between them.
set feet {}
foreach x [lsort -real [lmap spine $spines { lindex $spine 2 }]] {
  if {[llength $feet] && $x - [lindex $feet end 0] < $foot_merge} {
    lset feet end [concat [lindex $feet end] $x]
  } else {
    lappend feet [list $x]
  }
}
set previous clock_trunk_root
set last_x $root_x
set index 0
foreach spine_xs $feet {
  set x [expr {[::tcl::mathop::+ {*}$spine_xs] / [llength $spine_xs]}]
  set count [expr {max(1, int(ceil(($x - $last_x) / $trunk_pitch)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set name clock_trunk_south_[incr index]
    set parity [expr {([lindex [dict get $nodes $previous] 3] + $inverting) % 2}]
    dict set nodes $name [list [expr {$last_x + ($x - $last_x) * $step / $count}] $trunk_y $previous $parity]
    set previous $name
  }
  foreach spine_x $spine_xs { dict set foot_of $spine_x $previous }
  set last_x $x
}

# TAPS
# A tap sits on its spine, and one behind an odd number of inversions is an inverter.
set taps {}
set strip_nodes {}
foreach spine $spines {
  lassign $spine spine_name strip spine_x groups
  set previous [dict get $foot_of $spine_x]
  dict lappend strip_nodes $strip $previous
  set row 0
  for {set level 0} {$level < [llength $groups]} {incr level} {
    lassign [lindex $groups $level] node_y group_rows
    if {$level > 0} {
      set name clock_trunk_${spine_name}_$level
      set parity [expr {([lindex [dict get $nodes $previous] 3] + $inverting) % 2}]
      dict set nodes $name [list $spine_x $node_y $previous $parity]
      dict lappend strip_nodes $strip $name
      set previous $name
    }
    set parity [lindex [dict get $nodes $previous] 3]
    lassign [dict get $nodes $previous] node_x node_y
    foreach y $group_rows {
      set spot [free_spot $spine_x $y $boxes $core_box]
      dict set taps clock_tap_${spine_name}_$row [list {*}$spot $previous $strip $parity]
      incr row
    }
  }
}

# The macros of a channel get a tap of their own on the nearest node of their strip.
set macro_taps {}
foreach channel $channels {
  lassign [centre $channel] channel_x channel_y
  set strip [strip_of $channel_x $strips]
  set nearest {}
  foreach node [dict get $strip_nodes $strip] {
    lassign [dict get $nodes $node] node_x node_y
    set distance [expr {abs($node_x - $channel_x) + abs($node_y - $channel_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $node] }
  }
  set node [lindex $nearest 1]
  dict set macro_taps clock_macro_tap_$strip[dict size $macro_taps] [list $channel_x $channel_y $node \
    [lmap pin $channel { lindex $pin 2 }] [lindex [dict get $nodes $node] 3]]
}

# CLOCK GATES AT THEIR REGISTERS
# Placement pulls a clock gate's registers to their logic, and in the first layouts they
# spread over a millimetre or more, so the gated trees ended last of all. A gate's loads
# are grouped by the tap nearest to each, and every group of min_group or more gets a copy
# of the gate at its centre; smaller groups join the nearest large one. The gates are then
# leaves of the register taps, like the registers beside them.
set registers [lsort -unique [lmap cell [all_registers -edge_triggered -cells] { get_property $cell ref_name }]]
set min_group 4
proc nearest_tap {x y taps strips} {
  set strip [strip_of $x $strips]
  set nearest {}
  dict for {tap data} $taps {
    lassign $data tap_x tap_y driver tap_strip
    if {$tap_strip ne $strip} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $tap] }
  }
  lindex $nearest 1
}
proc place_at {inst pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  lassign [centre [lmap pin $pins { pin_location $pin }]] x y
  $inst setLocation [expr {int(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}] \
    [expr {int(($y - [$master getHeight] / 2.0 / $dbu) * $dbu)}]
  $inst setPlacementStatus PLACED
}
set gate_copies 0
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  set master [$gate getMaster]
  if {[$iterm getIoType] ne "INPUT" || [$master isBlock] || [$master getName] in $registers} continue
  set output [lindex [lmap pin [$gate getITerms] { expr {[$pin getIoType] eq "OUTPUT" ? $pin : [continue]} }] 0]
  set gated [$output getNet]
  if {$gated eq "NULL"} continue
  set groups {}
  foreach load [$gated getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    lassign [pin_location $load] x y
    dict lappend groups [nearest_tap $x $y $taps $strips] $load
  }
  set large [dict filter $groups script {tap pins} { expr {[llength $pins] >= $min_group} }]
  if {[dict size $large] == 0} {
    set large [dict create all [concat {*}[dict values $groups]]]
  }
  dict for {tap pins} $groups {
    if {[dict exists $large $tap] || [dict exists $large all]} continue
    lassign [centre [lmap pin $pins { pin_location $pin }]] x y
    set nearest {}
    dict for {other other_pins} $large {
      lassign [centre [lmap pin $other_pins { pin_location $pin }]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $other] }
    }
    dict lappend large [lindex $nearest 1] {*}$pins
  }
  set first 1
  foreach pins [lsort -decreasing -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} [dict values $large]] {
    if {$first} {
      place_at $gate $pins
      set first 0
      continue
    }
    set name clock_gate_copy_[incr gate_copies]
    set copy [odb::dbInst_create $block $master $name]
    foreach pin [$gate getITerms] {
      if {[$pin getSigType] in {POWER GROUND} || [$pin getIoType] ne "INPUT" || [$pin getNet] eq "NULL"} continue
      [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
    }
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    place_at $copy $pins
  }
}
global_connect
puts "clock trunk: $gate_copies copies of clock gates at their registers"

# CAPTURE REGISTERS
# The registers that take a macro's outputs are clocked from the macro's own tap, so that
# the read path's launch and capture clocks share every cell and pad above that tap, and
# the derates act only on the short parts below it.
source $::env(PROJECT_DIR)/flow/capture_registers.tcl
set capture_tap_of {}
dict for {tap data} $macro_taps {
  foreach macro [lsort -unique [lmap pin [lindex $data 3] { $pin getInst }]] {
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach inst [capture_path [$iterm getNet] 3] {
        if {[is_register $inst]} { dict set capture_tap_of [$inst getName] $tap }
      }
    }
  }
}

# SINKS TO TAPS
# Registers and clock gates go to the nearest tap of their own strip, macro clock pins to the
# tap of their channel, and capture registers to that channel's capture tap. The tree
# builder balances the gated branches of a tap against its free registers.
set loads {}
set capture_loads {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} continue
  if {[dict exists $capture_tap_of [$inst getName]]} {
    dict lappend capture_loads [dict get $capture_tap_of [$inst getName]] $iterm
    continue
  }
  lassign [pin_location $iterm] x y
  dict lappend loads [nearest_tap $x $y $taps $strips] $iterm
}
dict for {tap data} $macro_taps {
  dict set loads $tap [lindex $data 3]
}
# A capture register behind a clock gate would end a gate's delay after its macro, which the
# skew limit cannot take, so every one must be clocked from the pin's net itself.
set captured [llength [concat {*}[dict values $capture_loads]]]
if {$captured != [dict size $capture_tap_of]} {
  error "clock trunk: [expr {[dict size $capture_tap_of] - $captured}] capture registers are not clocked from the clock pin's net"
}
puts "clock trunk: $captured capture registers on [dict size $capture_loads] macro taps"

# BUFFERS
proc add_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    $iterm connect [expr {[$iterm getIoType] eq "INPUT" ? $input : $net}]
  }
  $inst setLocation [expr {int(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}] \
    [expr {int(($y - [$master getHeight] / 2.0 / $dbu) * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Only the nodes on the way to a tap in use are built.
set needed {}
foreach tap [dict keys $loads] {
  set node [lindex [dict get [dict merge $taps $macro_taps] $tap] 2]
  while {$node ne "" && ![dict exists $needed $node]} {
    dict set needed $node 1
    set node [lindex [dict get $nodes $node] 2]
  }
}
set nodes [dict filter $nodes script {name data} { dict exists $needed $name }]

set trunk_nets {}
set outputs [dict create {} $clock_net]
set pending [dict keys $nodes]
while {[llength $pending]} {
  set waiting {}
  foreach name $pending {
    lassign [dict get $nodes $name] x y driver parity
    if {![dict exists $outputs $driver]} { lappend waiting $name; continue }
    set net [add_buffer $name $trunk_cell $x $y [dict get $outputs $driver]]
    dict set outputs $name $net
    lappend trunk_nets $net
  }
  set pending $waiting
}

set tap_nets {}
foreach tap [dict keys $loads] {
  if {[dict exists $taps $tap]} {
    lassign [dict get $taps $tap] x y driver strip parity
  } else {
    lassign [dict get $macro_taps $tap] x y driver pins parity
  }
  set net [add_buffer $tap [lindex $tap_cells $parity] $x $y [dict get $outputs $driver]]
  foreach iterm [dict get $loads $tap] {
    $iterm disconnect
    $iterm connect $net
  }
  if {![dict exists $capture_loads $tap]} {
    lappend tap_nets $net
    continue
  }

  # A macro tap with capture registers drives the macro pins itself, and the capture tap at
  # the registers' centre takes the tree that the builder makes. The macro tap's own net gets
  # no tree, or the builder would balance the pins against the registers.
  set registers_here [dict get $capture_loads $tap]
  lassign [centre [lmap iterm $registers_here { pin_location $iterm }]] x y
  set capture_net [add_buffer [string map {clock_macro_tap_ clock_capture_tap_} $tap] $capture_tap_cell $x $y $net]
  foreach iterm $registers_here {
    $iterm disconnect
    $iterm connect $capture_net
  }
  lappend tap_nets $capture_net
}

# Keep the clock pin on the root alone.
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne [$block findInst clock_trunk_root]} {
    error "clock trunk: [[$iterm getInst] getName] is still on the clock pin"
  }
}
puts "clock trunk: [dict size $nodes] trunk buffers, [llength $tap_nets] taps"
detailed_placement

# TRUNK WIRES
# The south trunk runs in the open south band and takes double width and spacing. A spine
# keeps the default rule: in the first layout of the refitted outline, one spine net beside
# the case tables found no room for the wide rule and was routed round the west and north
# edges of the die, 4.8 mm for 1.2 mm, which made its branches 0.6 ns late.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  if {[regexp {^clock_trunk_(root|south_[0-9]+)_out$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
set_dont_touch [lmap net $trunk_nets { get_nets [$net getName] }]
set_dont_touch [get_cells [dict keys $nodes]]

# TREES BELOW THE TAPS
# Nets behind a clock gate get a tree only where they are listed, so the gates' outputs are
# listed with the taps, and so are the other clocks' own nets.
proc gated_nets {net registers} {
  set found {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] ne "INPUT" || [$master isBlock] || [$master getName] in $registers} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend found [$output getNet] {*}[gated_nets [$output getNet] $registers]
      }
    }
  }
  return $found
}
# The builder takes the nets in the order given, so the gated ones go first, deepest first,
# for the trees above them to balance against them.
set tree_nets {}
foreach net $tap_nets {
  lappend tree_nets {*}[gated_nets $net $registers]
}
set tree_nets [concat [lreverse $tree_nets] $tap_nets]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_name $source]] getNet]
    if {$net ne $clock_net} {
      lappend tree_nets $net {*}[gated_nets $net $registers]
    }
  }
}
set cts_args $::env(CTS_ARGS)
lappend cts_args -clk_nets [lmap net $tree_nets { $net getName }]
set ::env(CTS_ARGS) $cts_args
puts "clock trunk: [llength $tree_nets] nets for the tree builder"
