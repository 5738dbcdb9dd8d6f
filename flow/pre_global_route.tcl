source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/macro_diodes.tcl

# SETUP REPAIR AT GLOBAL ROUTING
# The repair's last step sizes all cells together for slack and area. On global routes it
# added 3,500 to 4,000 buffers to layouts whose ends all met already (runs 014b, 014e and the
# first build of 014h), 0.3 points of utilization, and on 014h's tree it left less slack than
# without it (+0.070 ns against +0.243 ns on the same database). The stage leaves it out.
set ::env(SKIP_LAST_GASP) 1
