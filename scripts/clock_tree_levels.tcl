# The clock tree of clk by level, from the clk port down: at each level the cells that drive
# clock nets, by kind and master, with their fanout, their net's half-perimeter, the slew at
# their loads and the arrival at their output, at the slow corner without derates. A placed
# database is estimated from placement and a routed one extracted. Writes a CSV of every
# clock net (CLOCK_LEVELS) and prints the table by level.
set corner slow
define_corners $corner
read_liberty -corner $corner $::env(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty -corner $corner $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc constraints/capua_mc_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
source flow/set_rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

proc kind_of {name master} {
  foreach {kind pattern} {
    feed {^clock_gate_feed_} trunk {^clock_trunk_} tap {^clock_(macro_)?tap_} pad {^clock_pad_} split {^clock_split_}
    apart {^clock_apart_} gate {^clock_gate_} tree {^clkbuf_} load {^clkload}
  } {
    if {[regexp $pattern $name]} { return $kind }
  }
  if {[regexp {gcp} $master]} { return gate }
  return other
}

proc net_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# Walk from the port: a net's loads that drive a clock net in turn are the next level.
set csv [open $::env(CLOCK_LEVELS) w]
puts $csv "level,kind,master,driver,fanout,registers,macros,hpwl_um,load_slew_ns,arrival_ns"
set front [list [list 0 port clk $clock_net]]
set rows {}
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item level kind master net
    set loads {}
    set registers 0
    set macros 0
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
      if {[$iterm getIoType] ne "INPUT"} continue
      lappend loads $iterm
    }
    set slew 0.0
    foreach iterm $loads {
      set inst [$iterm getInst]
      set load_master [$inst getMaster]
      set pin [sta::db_to_sta_pin $iterm]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      if {[$load_master isBlock]} {
        incr macros
        continue
      }
      set output [net_output $inst]
      set load_kind [kind_of [$inst getName] [$load_master getName]]
      if {$output ne "" && [[$output getNet] getSigType] eq "CLOCK" && $load_kind ne "other"} {
        lappend next [list [expr {$level + 1}] $load_kind [$load_master getName] [$output getNet]]
      } elseif {$output ne "" && [[$output getNet] getSigType] eq "CLOCK" && [regexp {buf|inv} [$load_master getName]]} {
        lappend next [list [expr {$level + 1}] other [$load_master getName] [$output getNet]]
      } else {
        incr registers
      }
    }
    set driver [expr {$level == 0 ? "clk" : [[[lindex [lmap i [$net getITerms] {expr {[$i getIoType] eq "OUTPUT" ? $i : [continue]}}] 0] getInst] getName]}]
    set arrival [expr {$level == 0 ? 0.0 : [get_property [sta::db_to_sta_pin [net_output [$block findInst $driver]]] arrival_max_rise]}]
    set hpwl [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
    puts $csv [format "%d,%s,%s,%s,%d,%d,%d,%.1f,%.3f,%.3f" $level $kind $master $driver \
      [llength $loads] $registers $macros $hpwl $slew $arrival]
    lappend rows [list $level $kind $master [llength $loads] $registers $hpwl $slew]
  }
  set front $next
}
close $csv

# Table by level, kind and master.
set groups {}
foreach row $rows {
  lassign $row level kind master fanout registers hpwl slew
  set key [list $level $kind $master]
  if {![dict exists $groups $key]} { dict set groups $key {0 0 0 0.0 0.0} }
  lassign [dict get $groups $key] count fan regs wire worst
  dict set groups $key [list [incr count] [incr fan $fanout] [incr regs $registers] \
    [expr {$wire + $hpwl}] [expr {max($worst, $slew)}]]
}
puts [format "%-5s %-6s %-20s %7s %8s %9s %9s %9s" level kind master cells "fanout" registers "hpwl um" "slew ns"]
foreach key [lsort -index 0 -integer [dict keys $groups]] {
  lassign $key level kind master
  lassign [dict get $groups $key] count fan regs wire worst
  puts [format "%-5d %-6s %-20s %7d %8.2f %9d %9.1f %9.3f" $level $kind $master $count \
    [expr {double($fan) / $count}] $regs [expr {$wire / $count}] $worst]
}
