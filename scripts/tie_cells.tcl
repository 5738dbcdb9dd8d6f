# Tie cells of a saved layout stage: how many pins each drives and how far its loads lie from
# it. Prints the count of tie cells by the number of loads, and by the largest distance
# (Manhattan, um) from the tie cell to a load, and the total loads. TIE_ODB names the database.
read_db $::env(TIE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set by_fanout {}
set by_reach {}
set ties 0
set loads 0
set wire 0.0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_tie} [[$inst getMaster] getName]]} continue
  incr ties
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set output $iterm }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    dict incr by_fanout 0
    continue
  }
  lassign [$inst getLocation] x0 y0
  set count 0
  set reach 0.0
  set x_min $x0; set x_max $x0; set y_min $y0; set y_max $y0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    incr count
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set reach [expr {max($reach, (abs($x - $x0) + abs($y - $y0)) / $dbu)}]
    set x_min [expr {min($x_min, $x)}]; set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]; set y_max [expr {max($y_max, $y)}]
  }
  incr loads $count
  set wire [expr {$wire + ($x_max - $x_min + $y_max - $y_min) / $dbu}]
  dict incr by_fanout $count
  set bucket [expr {$reach < 10 ? "0-10" : $reach < 20 ? "10-20" : $reach < 40 ? "20-40" : $reach < 80 ? "40-80" : "80+"}]
  dict incr by_reach $bucket
}
puts "tie cells $ties, loads $loads, loads per tie [format %.2f [expr {double($loads) / max($ties, 1)}]],\
  half-perimeter [format %.0f $wire] um"
puts "by loads: [lsort -integer -stride 2 -index 0 $by_fanout]"
puts "by reach (um): $by_reach"
