# CLOCK BRANCHES LATE AFTER ROUTING
# The branches of clk were padded to one target on the placement's wires (flow/post_cts.tcl).
# Routing makes a few of them later than that, where a tree net takes a detour: in the first
# routed layouts of the refitted outline, one clock gate's registers of an emit lane ended
# 0.3 ns after the rest, which alone broke the insertion delay and skew limits. With
# sign-off's wires read, each sink later than the limit is traced up to the nearest chain
# of pads above it, and pads are taken out of that chain until its latest sink should end
# within the limit. The limit is the earlier of the insertion goal and the earliest sink's
# arrival plus the skew goal, 20 ps and 50 ps inside the specification's 3.0 and 0.6 ns.
# Arrivals are read at slow without the derates, as the clock tree check reads them. With
# a goal of 2.95 ns, the pads taken out above lane bank 0's capture registers cost its
# read paths 0.1 ns (run 011b).
set clock_insertion_goal 2.98
set clock_skew_goal 0.55
set clock_pad_delay 0.13

proc clock_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}
proc signal_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} { return $iterm }
  }
  return ""
}
proc sdc_derates {} {
  set source [open [file rootname $::env(ECO_ODB)].sdc]
  set lines [lmap line [split [read $source] \n] { expr {[string match set_timing_derate* $line] ? $line : [continue]} }]
  close $source
  return $lines
}

# The nearest pad above a clock pin, through buffers, inverters and clock gates. The pads
# between a macro tap and its capture tap hold the macros' lead over their capture registers,
# so below a capture tap the search goes on up to the macro tap.
proc pad_above {iterm} {
  set net [$iterm getNet]
  set capture 0
  while {$net ne "NULL"} {
    set driver [clock_driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match clock_capture_tap_* [$inst getName]]} { set capture 1 }
    if {[string match clock_macro_tap_* [$inst getName]]} { set capture 0 }
    if {!$capture && [string match clock_pad_* [$inst getName]]} { return $inst }
    set input [signal_input_of $inst]
    if {$input eq "" || [string match *gcp* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "" || $input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Each pad taken out joins the loads of its output to its input net. The chain is followed
# upwards while it holds pads.
proc take_out_pads {inst count} {
  set removed 0
  while {$count > 0 && $inst ne "NULL" && [string match clock_pad_* [$inst getName]]} {
    set input_net [[signal_input_of $inst] getNet]
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]} }] 0]
    set output_net [$output getNet]
    set loads [lmap iterm [$output_net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    $inst setDoNotTouch 0
    $input_net setDoNotTouch 0
    foreach iterm $loads {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input_net
      $load setDoNotTouch $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
    incr count -1
    set driver [clock_driver_of $input_net]
    set inst [expr {$driver eq "" ? "NULL" : [$driver getInst]}]
  }
  return $removed
}

set derates [sdc_derates]
unset_timing_derate
set sinks {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  lappend sinks [list [get_property $pin arrival_max_rise] [sta::sta_to_db_pin $pin]]
}
set arrivals [lmap sink $sinks { lindex $sink 0 }]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set clock_limit [expr {min($clock_insertion_goal, $earliest + $clock_skew_goal)}]

# The nearest chain above each late sink, and the latest sink below it.
set chains {}
foreach sink $sinks {
  lassign $sink arrival iterm
  if {$arrival <= $clock_limit} continue
  set pad [pad_above $iterm]
  if {$pad eq ""} continue
  set name [$pad getName]
  if {![dict exists $chains $name] || [dict get $chains $name] < $arrival} {
    dict set chains $name $arrival
  }
}

set clock_pads_removed 0
dict for {name arrival} $chains {
  set count [expr {int(ceil(($arrival - $clock_limit) / $clock_pad_delay))}]
  puts [format "clock: chain ending at %s, latest sink %.3f ns, %d pads to take out" $name $arrival $count]
  incr clock_pads_removed [take_out_pads [$block findInst $name] $count]
}
foreach line $derates {
  eval $line
}
set clock_line [format "clock: sinks %.3f to %.3f ns at slow, limit %.3f ns; %d pads taken out of %d chains" \
  $earliest $latest $clock_limit $clock_pads_removed [dict size $chains]]
puts $clock_line
puts $report $clock_line

# MACRO READ PATHS
# The macros' clock pins lead their capture registers by about 0.3 ns at the tree, which their
# read paths need at slow. Routing left some pairs with half that (lane bank 0 in run 011b:
# 0.13 ns and -0.138 ns of setup on sign-off's wires). Pads above the clock pins of a macro
# whose read paths are short of the margin below are taken out, as long as the macro stays
# within the skew goal of the latest sink.
# The clock nets that a pad's removal joins keep no wires until they are routed again, and the
# repairs after this step change the read paths' wires, so the slack read here is optimistic.
# Each macro branch takes out enough pads for 0.1 ns of read slack (run 011b: two pads for
# -0.232 ns left lane bank 0 at -0.126 ns after routing, and the slice store's P3, at 0 ns
# here, ended at -0.065 ns).
set read_margin 0.1
# A pad taken out of a macro branch moves the macro's clock by about 0.11 ns, but its read
# paths gained 0.215 ns for three pads on the routed wires (run 011b). The skew goal is kept
# with the first figure, and the count of pads is taken with the second.
set macro_pad_gain 0.075
set macro_pad_advance 0.11
set floor [expr {min($latest, $clock_limit) - $clock_skew_goal}]
set macro_pads {}
foreach sink $sinks {
  lassign $sink arrival iterm
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  # A macro whose tap also drives its capture registers has no pad of its own above its pins,
  # and taking out the pads above that tap moves the registers with it.
  set shared [lmap load [[$iterm getNet] getITerms] {
    expr {[$load getIoType] eq "INPUT" && ![[[$load getInst] getMaster] isBlock] ? $load : [continue]}
  }]
  if {[llength $shared]} continue
  set worst {}
  foreach output [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
    set slack [get_property $output slack_max]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq "" || $worst >= $read_margin} continue
  set count [expr {min(int(ceil(($read_margin - $worst) / $macro_pad_gain)), int(floor(($arrival - $floor) / $macro_pad_advance)))}]
  set pad [pad_above $iterm]
  if {$count <= 0 || $pad eq ""} continue
  set name [$pad getName]
  if {![dict exists $macro_pads $name] || [dict get $macro_pads $name] < $count} {
    dict set macro_pads $name $count
  }
  puts [format "clock: %s read slack %.3f ns at %.3f ns, %d pads above it to take out" [$inst getName] $worst $arrival $count]
}
set macro_pads_removed 0
dict for {name count} $macro_pads {
  incr macro_pads_removed [take_out_pads [$block findInst $name] $count]
}
set clock_line [format "clock: %d pads taken out above the clock pins of %d macro branches short of read slack" \
  $macro_pads_removed [dict size $macro_pads]]
puts $clock_line
puts $report $clock_line
