# DESIGN
export DESIGN_NAME = capua_mc
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/capua_mc_layout.sdc
export LAYOUT_SDC = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# CORNERS
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.1

# PARASITICS
# The flow's scripts read LAYER_PARASITICS_FILE and the project's own scripts SET_RC_TCL. The
# flow's detailed placement step sources the platform's file regardless, which reaches only
# that step's own report.
export SET_RC_TCL = $(PROJECT_DIR)/flow/set_rc.tcl
export LAYER_PARASITICS_FILE = $(SET_RC_TCL)

# FLOORPLAN
# Core of 3,580.8 x 2,865.2 um inside a margin of 20 sites and 3 rows, on the site and row
# grids, and a die of 3,600.0 x 2,887.9 um (1.25:1). It holds the 4.06 mm2 of cells placed
# at RTL freeze and 2.30 mm2 of macros at 62% utilization.
export CORE_AREA = 9.6 11.34 3590.40 2876.58
export DIE_AREA = 0 0 3600.00 2887.92
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/power_taps.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
# The placer's timing mode weights nets but keeps none of its trial buffers.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/macro_registers.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# CLOCK TREE
# The trunk and the strip spines are placed by hand ahead of the tree builder, which then
# builds only the leaf trees below the taps.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
