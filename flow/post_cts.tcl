# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
