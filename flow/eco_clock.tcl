# CLOCK BRANCHES LATE AFTER ROUTING
# The branches of clk were padded to one target on the placement's wires (flow/post_cts.tcl).
# Routing makes a few of them later than that, where a tree net takes a detour: in the first
# routed layouts of the refitted outline, one clock gate's registers of an emit lane ended
# 0.3 ns after the rest, which alone broke the insertion delay and skew limits. With
# sign-off's wires read, each sink later than the limit is traced up to the nearest chain
# of pads above it, and pads are taken out of that chain until its latest sink should end
# within the limit. The limit is the earlier of the insertion goal and the earliest sink's
# arrival plus the skew goal, each 50 ps inside the specification's 3.0 and 0.6 ns.
# Arrivals are read at slow without the derates, as the clock tree check reads them.
set clock_insertion_goal 2.95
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
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [clock_driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match clock_pad_* [$inst getName]]} {
      if {![dict exists $chains [$inst getName]] || [dict get $chains [$inst getName]] < $arrival} {
        dict set chains [$inst getName] $arrival
      }
      break
    }
    set input [signal_input_of $inst]
    if {$input eq "" || [string match *gcp* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "" || $input eq "NULL"} break
    set net [$input getNet]
  }
}

# Each pad taken out joins the loads of its output to its input net.
set clock_pads_removed 0
dict for {name arrival} $chains {
  set count [expr {int(ceil(($arrival - $clock_limit) / $clock_pad_delay))}]
  puts [format "clock: chain ending at %s, latest sink %.3f ns, %d pads to take out" $name $arrival $count]
  set inst [$block findInst $name]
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
    incr clock_pads_removed
    incr count -1
    set driver [clock_driver_of $input_net]
    set inst [expr {$driver eq "" ? "NULL" : [$driver getInst]}]
  }
}
foreach line $derates {
  eval $line
}
set clock_line [format "clock: sinks %.3f to %.3f ns at slow, limit %.3f ns; %d pads taken out of %d chains" \
  $earliest $latest $clock_limit $clock_pads_removed [dict size $chains]]
puts $clock_line
puts $report $clock_line
