source constraints/capua_mc_func.sdc

# MODE
# Layout leaves the scan enable free, so that hold repair covers the shift paths as well.
unset_case_analysis [get_ports scan_en]
# The scan enable changes only between shift and capture, and shift runs at 40 ns, so its
# paths in layout are bounded to the shift period less the longer core period of the two
# grades (6.25 ns), also where they reach the clk_reg registers. The bound counts from the
# shift mode's input delay, as the shift mode times the same paths at sign-off.
set_input_delay {*}$core_clock -max 16.000 [get_ports scan_en]
set_max_delay 33.750 -from [get_ports scan_en]

# MACRO CLOCK
# The macros are clocked about 0.3 ns ahead of their capture registers, because their read
# access leaves no time for the capture wire. Until the tree is built, an ideal latency stands
# for that offset, and the tree builder takes it as the skew to build. On the built tree the
# pins are timed as propagated.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -0.300 [get_pins {*.u_macro/*CLK}]
} else {
  unset_clock_latency [get_pins {*.u_macro/*CLK}]
}
