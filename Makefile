PROJECT_DIR := $(CURDIR)
BUILD ?= build/capua_mc
FLOW_THREADS ?= 8

# KIT
export KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# SOURCES
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_FILES := flow/config.mk $(wildcard flow/*.tcl)

# SYNTHESIS
SYNTH_DIR := $(abspath $(BUILD))/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/capua_mc.v

# LAYOUT
LAYOUT_DIR := $(abspath $(BUILD))/layout
RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/capua_mc/base
REPORTS := $(BUILD)/reports
export PROJECT_DIR

.PHONY: all synth synth-units floorplan place cts route final gds check-floorplan route-check early \
	signoff signoff-bench equivalence bench model-test ci clean
all: gds

include tools/tools.mk

LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) \
	NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(LAYOUT_TOOL) CTS_ARGS="$(CTS_ARGS)"
WRITE_DEF = $(LAYOUT_TOOL) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl
REPORT_TIMING = $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/report_timing.tcl

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(RTL_FILES) constraints/capua_mc_func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(call SYNTHESIZE,$(SYNTH_DIR)) constraints/capua_mc_func.sdc $(RTL_FILES) > $(SYNTH_DIR).log 2>&1 \
		|| (tail -20 $(SYNTH_DIR).log; exit 1)

synth-units: $(SYNTH_DIR)/units/units.rpt
$(SYNTH_DIR)/units/units.rpt: $(RTL_FILES) constraints/capua_mc_func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)/units
	SYNTH_BY_UNIT=1 $(call SYNTHESIZE,$(SYNTH_DIR)/units) constraints/capua_mc_func.sdc $(RTL_FILES) \
		> $(SYNTH_DIR)/units.log 2>&1 || (tail -20 $(SYNTH_DIR)/units.log; exit 1)

# Each stage runs again whole when anything before it changes.
floorplan: $(BUILD)/floorplan.done
$(BUILD)/floorplan.done: $(SYNTH_NETLIST) $(CONSTRAINTS) $(FLOW_FILES)
	$(LAYOUT) do-yosys
	$(LAYOUT) do-1_synth do-floorplan
	touch $@

place: $(BUILD)/place.done
$(BUILD)/place.done: $(BUILD)/floorplan.done
	$(LAYOUT) do-place
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(RESULTS)/3_place.def $(WRITE_DEF)
	mkdir -p $(REPORTS)
	TIMING_ODB=$(RESULTS)/3_place.odb TIMING_REPORT=$(REPORTS)/place_timing.rpt $(REPORT_TIMING)
	touch $@

cts: $(BUILD)/cts.done
$(BUILD)/cts.done: $(BUILD)/place.done
	$(LAYOUT) do-cts
	touch $@

route: $(BUILD)/route.done
$(BUILD)/route.done: $(BUILD)/cts.done
	$(LAYOUT) do-route
	ODB_FILE=$(RESULTS)/5_route.odb DEF_FILE=$(RESULTS)/5_route.def $(WRITE_DEF)
	TIMING_ODB=$(RESULTS)/5_route.odb TIMING_REPORT=$(REPORTS)/route_timing.rpt CLOCK_TREE_BUILT=1 $(REPORT_TIMING)
	touch $@

final: $(BUILD)/final.done
$(BUILD)/final.done: $(BUILD)/route.done
	$(LAYOUT) do-finish
	touch $@

gds: $(BUILD)/gds.done
$(BUILD)/gds.done: $(BUILD)/final.done
	$(LAYOUT) do-gds
	touch $@

# CHECKS
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk \
	--lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

check-floorplan: $(BUILD)/place.done
	$(FLOORPLAN_CHECK) --def $(RESULTS)/3_place.def

# The router must leave no violation, and negative slack passes only where signoff/pending lists it.
route-check: $(BUILD)/route.done
	$(FLOORPLAN_CHECK) --def $(RESULTS)/5_route.def
	test -f $(LAYOUT_DIR)/reports/ihp-sg13g2/capua_mc/base/5_route_drc.rpt
	violations=$$(grep -c "^violation type" $(LAYOUT_DIR)/reports/ihp-sg13g2/capua_mc/base/5_route_drc.rpt); \
	echo "router violations: $$violations"; test "$$violations" = 0
	head -2 $(REPORTS)/route_timing.rpt
	if grep -q "wns -" $(REPORTS)/route_timing.rpt; then grep -q "^capua_mc:slack" signoff/pending; fi

early: $(BUILD)/place.done
	signoff run signoff/capua_mc.toml --early $(RESULTS)/3_place.def

signoff-bench:
	signoff run signoff/capua_mc.toml --only lock,design,bench

signoff: $(BUILD)/gds.done
	signoff run signoff/capua_mc.toml

model-test:
	python3 -m pytest -q model

# CONTINUOUS INTEGRATION
CI_STEPS := signoff-bench model-test route-check early check-floorplan equivalence
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)
