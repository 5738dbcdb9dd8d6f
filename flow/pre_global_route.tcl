# The layout tool's repair settings, where the tools' make include names a file of them.
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} { source $::env(REPAIR_SETTINGS_TCL) }
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/macro_diodes.tcl
