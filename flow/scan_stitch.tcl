# FLOPS BY CLOCK
set block [ord::get_db_block]
set register_domain {}
foreach cell [all_registers -clock clk_reg -cells -edge_triggered] {
  dict set register_domain [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  if {[dict exists $register_domain [$inst getName]]} {
    lappend register_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# SHIFT UNITS
# A flop whose output feeds only the data pin of another flop keeps that flop as its
# successor in the chain. A synchronizer's first stage therefore never ends a chain, and
# delay lines shift along their own wires.
proc shift_units {flops} {
  set members {}
  foreach inst $flops { dict set members $inst 1 }
  set next {}
  set has_previous {}
  foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set follower [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || $follower eq $inst} continue
    if {![dict exists $members $follower] || [dict exists $has_previous $follower]} continue
    dict set next $inst $follower
    dict set has_previous $follower 1
  }
  set units {}
  set taken {}
  foreach inst [concat [lmap inst $flops { expr {[dict exists $has_previous $inst] ? [continue] : $inst} }] $flops] {
    if {[dict exists $taken $inst]} continue
    set unit {}
    while {$inst ne "" && ![dict exists $taken $inst]} {
      lappend unit $inst
      dict set taken $inst 1
      set inst [expr {[dict exists $next $inst] ? [dict get $next $inst] : ""}]
    }
    lappend units $unit
  }
  return $units
}

# Units go up and down six sub-columns of the chain's own area, so that a chain starts and
# ends at the south edge beside its scan pins.
proc serpentine {units} {
  set xs [lmap unit $units { lindex [[lindex $unit 0] getLocation] 0 }]
  set low [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $low) / 6.0}]
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set column [expr {min(5, int(($x - $low) / $width))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $unit]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $entry 2 }]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$iterm getNet]
}

# A scan output is tied low in the RTL. Its tie cell, and any buffer behind it, go once
# nothing reads them.
proc release_net {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]} }]
    odb::dbInst_destroy $driver
    foreach input $inputs { release_net $input }
  }
  odb::dbNet_destroy $net
}

proc stitch {index flops} {
  set block [ord::get_db_block]
  set order [concat {*}[serpentine [shift_units $flops]]]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }
  [[lindex $order 0] findITerm SCD] connect [$scan_in getNet]
  for {set position 1} {$position < [llength $order]} {incr position} {
    [[lindex $order $position] findITerm SCD] connect [output_net [lindex $order $position-1]]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  release_net $tie
  $scan_out connect [output_net [lindex $order end]]
  return $order
}

# CHAINS
# Fifteen chains of core flops split west to east with equal lengths, and the clk_reg
# flops alone on the last chain.
set chain_count 15
set core_units [lsort -integer -index 0 [lmap unit [shift_units $core_flops] {
  list [lindex [[lindex $unit 0] getLocation] 0] $unit
}]]
set share [expr {double([llength $core_flops]) / $chain_count}]
set chains [lrepeat $chain_count {}]
set counted 0
foreach entry $core_units {
  set index [expr {min($chain_count - 1, int($counted / $share))}]
  set unit [lindex $entry 1]
  lset chains $index [concat [lindex $chains $index] $unit]
  incr counted [llength $unit]
}
lappend chains $register_flops

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set order [stitch $index [lindex $chains $index]]
  puts "scan: chain $index has [llength $order] flops"
  puts $report "chain $index [llength $order] [lmap inst $order { $inst getName }]"
}
close $report
