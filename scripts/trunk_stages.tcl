# CLOCK PATH TO THE LATEST SINK
# The stages from the clk pin to the register or macro clock pin that the clock reaches
# last, at one corner: each stage's cell, place, arrival, delay and the distance that its
# wire spans. The trunk's delay per mm is the sum over the trunk stages. Run as
# clock_arrivals.tcl is: CLOCK_CORNER, CLOCK_ODB and CLOCK_ARRIVALS (here the output table).
source scripts/clock_arrivals.tcl

# LATEST SINK OF clk
set latest ""
set latest_arrival -1
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest_arrival} {
    set latest $pin
    set latest_arrival $arrival
  }
}

# The earlier of the two edges is the one launched by the clock's rising edge, since every
# stage delay is well under half the period.
proc arrival_of {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc place_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return {0 0}
  }
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# WALK BACK
# From the sink's clock pin to the driver of its net, through that cell's clock input, until
# the port.
set stages {}
set pin $latest
while {1} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    break
  }
  set inst [get_property $driver instance]
  set input ""
  foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
    if {[regexp {/(A|CLK)$} [get_full_name $candidate]]} {
      set input $candidate
      break
    }
  }
  lappend stages [list $driver $pin]
  if {$input eq ""} {
    break
  }
  set pin $input
}

set output [open $::env(CLOCK_ARRIVALS)_stages.csv w]
puts $output "stage,cell,master,x_um,y_um,arrival_ns,delay_ns,span_um"
set index 0
set previous 0.0
foreach stage [lreverse $stages] {
  lassign $stage driver load
  set inst [get_property $driver instance]
  set master [get_property [get_property $inst liberty_cell] name]
  lassign [place_of $driver] x y
  lassign [place_of $load] load_x load_y
  set arrival [arrival_of $load]
  set span [expr {abs($load_x - $x) + abs($load_y - $y)}]
  puts $output [format "%d,%s,%s,%.1f,%.1f,%.3f,%.3f,%.0f" [incr index] [get_full_name $inst] $master \
    $x $y $arrival [expr {$arrival - $previous}] $span]
  set previous $arrival
}
close $output
puts "latest sink [get_full_name $latest] at [format %.3f $latest_arrival] ns, [llength $stages] stages"
