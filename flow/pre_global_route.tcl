source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/macro_diodes.tcl
