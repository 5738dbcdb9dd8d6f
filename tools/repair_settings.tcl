# Settings of the layout tool's repair for the timing ECO (flow/eco.tcl). At its default
# price of area, setup repair stopped with room left in the core (RSZ-9933, 62% of the
# cells' area free) and the clock missed by 0.5 ns; the tool's own advice for a core with room
# is 10 to 30. With the clock still missed, it also closes the ends within reach. The main
# flow's repairs were tried with them too (runs/009, run D): setup before the ECO read
# -0.553 ns against -0.843, but slew and capacitance misses rose from 69 and 91 pins to 134
# and 128 and one clock branch ended 1.1 ns late, so the main flow keeps the defaults.
set_opt_config -area_per_period 10 -close_reachable 1
