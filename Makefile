PROJECT_DIR := $(CURDIR)
BUILD ?= build/capua_mc
FLOW_THREADS ?= 8

# KIT
export KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# SPEED GRADES
# The specification's grade runs the core clock at 160 MHz, the faster grade at 170 MHz, and
# they differ in nothing else. One layout serves both: synthesis and the layout are made at the
# faster grade's period, which the func mode's constraints read from CORE_PERIOD_NS, and each
# grade has its own sign-off configuration. make signoff runs both, the faster first.
export CORE_PERIOD_NS ?= 5.882
GRADE_CONFIG ?= signoff/capua_mc_170.toml
GRADES ?= capua_mc_170 capua_mc

# SOURCES
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONSTRAINTS := $(wildcard constraints/*.sdc)
# The timing ECO's and the views' scripts run only after the layout, so they are left out of
# the layout's inputs.
ECO_FILES := flow/eco.tcl flow/eco_clock.tcl tools/repair_settings.tcl
FLOW_FILES := flow/config.mk $(filter-out $(ECO_FILES) flow/views_%.tcl,$(wildcard flow/*.tcl))

# SYNTHESIS
SYNTH_DIR := $(abspath $(BUILD))/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/capua_mc.v

# LAYOUT
LAYOUT_DIR := $(abspath $(BUILD))/layout
RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/capua_mc/base
REPORTS := $(BUILD)/reports
export PROJECT_DIR

.PHONY: all synth synth-units floorplan place cts global-route route final gds check-floorplan route-check \
	timing-check early \
	signoff signoff-bench equivalence bench model-test ci clean
all: gds

include tools/tools.mk

LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(LAYOUT_DIR) \
	NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(LAYOUT_TOOL) CTS_ARGS="$(CTS_ARGS)"
WRITE_DEF = $(LAYOUT_TOOL) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl
REPORT_TIMING = $(LAYOUT_TOOL) -exit -no_init -threads $(FLOW_THREADS) flow/report_timing.tcl

# Stage inputs are compared by content: a stamp is rewritten only when a file in its list
# changed, so that a fresh checkout or a copy with new dates reruns nothing.
STAMP = mkdir -p $(dir $(1)); sha256sum $(2) > $(1).new; \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
.PHONY: FORCE
# The period is a stage input too, kept in a file of its own.
$(BUILD)/core_period: FORCE
	@mkdir -p $(BUILD); echo $(CORE_PERIOD_NS) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BUILD)/synth.inputs: $(BUILD)/core_period FORCE
	@$(call STAMP,$@,$(RTL_FILES) constraints/capua_mc_func.sdc tools/synth.tcl $(BUILD)/core_period)
$(BUILD)/layout.inputs: $(BUILD)/core_period FORCE
	@$(call STAMP,$@,$(CONSTRAINTS) $(FLOW_FILES) tools/tools.mk $(BUILD)/core_period)

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(BUILD)/synth.inputs
	mkdir -p $(SYNTH_DIR)
	$(call SYNTHESIZE,$(SYNTH_DIR)) constraints/capua_mc_func.sdc $(RTL_FILES) > $(SYNTH_DIR).log 2>&1 \
		|| (tail -20 $(SYNTH_DIR).log; exit 1)

synth-units: $(SYNTH_DIR)/units/units.rpt
$(SYNTH_DIR)/units/units.rpt: $(BUILD)/synth.inputs
	mkdir -p $(SYNTH_DIR)/units
	SYNTH_BY_UNIT=1 $(call SYNTHESIZE,$(SYNTH_DIR)/units) constraints/capua_mc_func.sdc $(RTL_FILES) \
		> $(SYNTH_DIR)/units.log 2>&1 || (tail -20 $(SYNTH_DIR)/units.log; exit 1)

# Each stage runs again whole when anything before it changes.
floorplan: $(BUILD)/floorplan.done
$(BUILD)/floorplan.done: $(SYNTH_NETLIST) $(BUILD)/layout.inputs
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
	TIMING_ODB=$(RESULTS)/4_cts.odb TIMING_REPORT=$(REPORTS)/cts_timing.rpt CLOCK_TREE_BUILT=1 $(REPORT_TIMING)
	touch $@

global-route: $(BUILD)/global_route.done
$(BUILD)/global_route.done: $(BUILD)/cts.done
	$(LAYOUT) do-5_1_grt
	touch $@

route: $(BUILD)/route.done
$(BUILD)/route.done: $(BUILD)/global_route.done
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB_FILE=$(RESULTS)/5_route.odb DEF_FILE=$(RESULTS)/5_route.def $(WRITE_DEF)
	TIMING_ODB=$(RESULTS)/5_route.odb TIMING_REPORT=$(REPORTS)/route_timing.rpt CLOCK_TREE_BUILT=1 \
	  TIMING_PARASITICS=extraction $(REPORT_TIMING)
	touch $@

final: $(BUILD)/final.done
$(BUILD)/final.done: $(BUILD)/route.done
	$(LAYOUT) do-finish
	touch $@

gds: $(BUILD)/gds.done
$(BUILD)/gds.done: $(BUILD)/final.done
	$(LAYOUT) do-gds
	touch $@

SIGNOFF_JOBS ?= 4

# TIMING ECO
# A scripted stage on the finished database: repairs against sign-off's parasitics where the
# last sign-off run left them, reroutes the changed nets, and finishes the eco variant to GDS.
# It repairs hold at the typical corner too, which sign-off judges and the main flow does not.
# Its hold margin is a fifth of the main flow's, since it times with sign-off's own parasitics
# and sign-off's hold check already holds the 50 ps of hold uncertainty: a margin of 0.05 ns
# added 2,910 hold buffers to a layout whose hold had passed (run 011b).
# It repairs setup to 0.05 ns on the router's extraction: at 5.882 ns the crossing compactor's
# read-pointer paths ended at +0.001 ns on sign-off's with no margin (run 016a), and at
# +0.061 ns with this one (run 016b), for no measurable area.
# Up to four rounds: where the clock step takes many pads out, the first two rounds can leave
# setup short (run 017a: 243 pads, -0.214 and -0.076 ns on the router's extraction, +0.048 ns
# after the third).
ECO_HOLD_MARGIN ?= 0.02
ECO_SETUP_MARGIN ?= 0.05
ECO_ROUNDS ?= 4
ECO_ODB ?= $(RESULTS)/6_final.odb
ECO_SPEF_DIR ?= $(BUILD)/eco_parasitics/parasitics
ECO_REPORT = $(LAYOUT_DIR)/reports/ihp-sg13g2/capua_mc/eco/eco.rpt
.PHONY: eco eco-check
eco: $(BUILD)/eco.done
# Sign-off's own extraction of the finished database, at every corner, for the ECO to time
# with: the layout grade's configuration with the finished database in place of the ECO's.
$(BUILD)/eco_parasitics.done: $(BUILD)/final.done
	signoff run -j $(SIGNOFF_JOBS) $(GRADE_CONFIG) -D build=$(BUILD) -D layout=base --only parasitics --out $(BUILD)/eco_parasitics
	touch $@
$(BUILD)/eco.inputs: FORCE
	@$(call STAMP,$@,$(ECO_FILES))
$(BUILD)/eco.done: $(BUILD)/eco_parasitics.done $(BUILD)/eco.inputs
	$(LAYOUT) FLOW_VARIANT=eco ECO_ODB=$(abspath $(ECO_ODB)) ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) CORNERS="slow typ fast" \
	  HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS) \
	  ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(LAYOUT) FLOW_VARIANT=eco do-finish do-gds
	touch $@

eco-check: $(BUILD)/eco.done
	cat $(ECO_REPORT)
	grep -q "^routed: yes$$" $(ECO_REPORT)
	grep -q "^router violations: 0$$" $(ECO_REPORT)
	grep -q "^antenna violations: 0$$" $(ECO_REPORT)

# PARASITIC CORRELATION
# Slack at slow of the finished database with sign-off's parasitics and with each of the
# flow's own, before (the platform's values) and after (flow/set_rc.tcl), and the tables of
# the parasitic correlation record. SIGNOFF_DIR is a sign-off output of the same layout.
SIGNOFF_DIR ?= build/signoff/capua_mc_170
CORRELATION_DIR ?= $(BUILD)/correlation
CORRELATION_SLACKS = TIMING_ODB=$(RESULTS)/6_final.odb $(LAYOUT_TOOL) -exit -no_init -threads 4 scripts/parasitic_slacks.tcl
.PHONY: parasitic-correlation
parasitic-correlation: $(BUILD)/final.done
	rm -rf $(CORRELATION_DIR)
	mkdir -p $(CORRELATION_DIR)
	RC_FILE=flow/set_rc.tcl PARASITICS=$(abspath $(SIGNOFF_DIR))/parasitics/slow_1p08V_125C.spef \
	  SLACKS=$(CORRELATION_DIR)/signoff.tsv $(CORRELATION_SLACKS) > $(CORRELATION_DIR)/signoff.log
	for source in extraction placement global_route; do \
	  RC_FILE=$(KIT_DIR)/setRC.tcl PARASITICS=$$source SLACKS=$(CORRELATION_DIR)/$${source}_before.tsv \
	    $(CORRELATION_SLACKS) > $(CORRELATION_DIR)/$${source}_before.log || exit 1; \
	  RC_FILE=flow/set_rc.tcl PARASITICS=$$source SLACKS=$(CORRELATION_DIR)/$${source}_after.tsv \
	    $(CORRELATION_SLACKS) > $(CORRELATION_DIR)/$${source}_after.log || exit 1; \
	done
	python3 scripts/parasitic_correlation.py --def $(RESULTS)/6_final.def \
	  --signoff-spef $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	  --signoff-timing $(SIGNOFF_DIR)/timing/func/slow_1p08V_125C/sta.tsv \
	  --path-nets $(CORRELATION_DIR)/signoff.nets \
	  --spef $(foreach source,extraction placement global_route,$(foreach stage,before after,\
	    "$(subst _, ,$(source)) $(stage)=$(CORRELATION_DIR)/$(source)_$(stage).spef")) \
	  --slacks "sign-off file=$(CORRELATION_DIR)/signoff.tsv" $(foreach source,extraction placement global_route,\
	    $(foreach stage,before after,"$(subst _, ,$(source)) $(stage)=$(CORRELATION_DIR)/$(source)_$(stage).tsv")) \
	  | tee $(CORRELATION_DIR)/correlation.txt

# CHECKS
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --config flow/config.mk \
	--lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

check-floorplan: $(BUILD)/place.done
	$(FLOORPLAN_CHECK) --def $(RESULTS)/3_place.def

# The router must leave no violation.
route-check: $(BUILD)/route.done
	test -f $(LAYOUT_DIR)/reports/ihp-sg13g2/capua_mc/base/5_route_drc.rpt
	violations=$$(grep -c "^violation type" $(LAYOUT_DIR)/reports/ihp-sg13g2/capua_mc/base/5_route_drc.rpt); \
	echo "router violations: $$violations"; test "$$violations" = 0

# Setup and hold at the last layout stage that was reached, on the flow's extraction of the
# routed database, or on placement-style estimates before routing. It fails on any negative
# slack, which passes make ci only while signoff/pending holds route-slack, and on a report
# without both summary lines.
LAST_STAGE = $(if $(wildcard $(BUILD)/route.done),route,$(if $(wildcard $(BUILD)/cts.done),cts,place))
LAST_TIMING = $(REPORTS)/$(LAST_STAGE)_timing.rpt
timing-check: $(BUILD)/place.done
	head -2 $(LAST_TIMING)
	for side in setup hold; do \
	  grep -Eq "^$$side wns -?[0-9]{1,2}\.[0-9]{3} ns, tns -?[0-9]+\.[0-9]{2} ns$$" $(LAST_TIMING) \
	    || { echo "no readable $$side summary in $(LAST_TIMING)"; exit 1; }; \
	done
	! grep -q "wns -" $(LAST_TIMING)

# Setup and hold of the endpoints whose worst path starts or ends at the given ports, from a
# sign-off run (SIGNOFF_DIR as above).
PORTS ?= lookup_rsp
.PHONY: port-paths
port-paths:
	python3 scripts/port_paths.py --timing $(SIGNOFF_DIR)/timing/func --ports '$(PORTS)'

# The slowest output edge of each port group at every corner, on the signed-off layout with
# the parasitics of a sign-off run (SIGNOFF_DIR as above), for the integration notes.
PORT_TRANSITIONS = $(BUILD)/port_transitions
.PHONY: port-transitions
port-transitions:
	rm -rf $(PORT_TRANSITIONS)
	mkdir -p $(PORT_TRANSITIONS)
	for corner in slow typ fast; do \
	  PORT_CORNER=$$corner PORT_ODB=$(SIGNED)/6_final.odb PORT_SPEF=$$(ls $(SIGNOFF_DIR)/parasitics/$${corner}_*.spef) \
	    PORT_TRANSITIONS=$(PORT_TRANSITIONS)/$$corner.csv $(LAYOUT_TOOL) -exit -no_init -threads 4 scripts/port_transitions.tcl \
	    > $(PORT_TRANSITIONS)/$$corner.log 2>&1 || { tail -5 $(PORT_TRANSITIONS)/$$corner.log; exit 1; }; \
	done
	cat $(PORT_TRANSITIONS)/slow.csv $(PORT_TRANSITIONS)/typ.csv $(PORT_TRANSITIONS)/fast.csv | grep -v "^corner" \
	  | sort -t, -k2,2 -k1,1 | column -s, -t

early: $(BUILD)/place.done
	signoff run $(GRADE_CONFIG) -D build=$(BUILD) --early $(RESULTS)/3_place.def

# The bench, coverage and mutants at the specification's grade, and the bench again at the
# faster grade's clock.
signoff-bench:
	signoff run signoff/capua_mc.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/capua_mc_170.toml --only lock,design,bench

# The sign-off reads the timing ECO's layout. The ECO repairs against the parasitics of the
# last sign-off run where there is one, so a second make signoff is a second ECO round.
# Four jobs: at eight the whole run took more than the 47 GB of the machine. SIGNOFF_ARGS
# takes --record or --release. Each grade of GRADES is signed off in turn on the same layout,
# into build/signoff/GRADE; GRADES=capua_mc runs the specification's grade alone. The own
# checks follow once.
signoff: $(BUILD)/eco.done
	status=0; for grade in $(GRADES); do \
	  signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/$$grade.toml -D build=$(BUILD) || status=1; \
	done; \
	$(MAKE) --no-print-directory own-checks && exit $$status

# TEST_PYTHON names the Python that has pytest and NumPy where python3 on PATH has not.
TEST_PYTHON ?= python3
model-test:
	$(TEST_PYTHON) -m pytest -q model

# SIGN-OFF SCRIPTS
# The project's own checks beside the sign-off command. Each reads the normal build tree.
.PHONY: scan-shift clock-tree final-floorplan clock-cell-drop check-cases own-checks
SCAN_CHAINS = $(LAYOUT_DIR)/reports/ihp-sg13g2/capua_mc/base/scan_chains.txt
# They read the signed-off layout, the timing ECO's, and rebuild nothing.
SIGNED = $(LAYOUT_DIR)/results/ihp-sg13g2/capua_mc/eco
NETLIST ?= $(SIGNED)/6_final.v
SRAM_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)
# The testbench's macro models wrap the kit's cores with a stuck-bit option.
MACRO_MODELS = tb/macro_fault.sv tb/sram_2p_model.sv tb/sram_1p_model.sv \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# SCAN_FAULT=cut or SCAN_FAULT=swap breaks chain 0 in a copy of the netlist.
scan-shift:
	python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	  --liberty $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --models $(SRAM_MODELS) \
	  --work $(BUILD)/scan_shift --threads 4 $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))

# Memory BIST from the register port on the netlist. MBIST_FAULT=MACRO.ADDRESS.BIT.VALUE sticks
# one bit of one macro's model, under which the check must fail.
.PHONY: mbist-netlist
mbist-netlist:
	python3 scripts/mbist_netlist.py --netlist $(NETLIST) --simulator "$(NETLIST_SIM)" \
	  --models $(CELL_MODELS) $(MACRO_MODELS) --work $(BUILD)/mbist_netlist $(if $(MBIST_FAULT),--fault $(MBIST_FAULT))

CLOCK_ODB = $(if $(wildcard $(BUILD)/eco.done),$(SIGNED)/6_final.odb,$(if $(wildcard $(BUILD)/final.done),$(RESULTS)/6_final.odb,$(if $(wildcard $(BUILD)/route.done),$(RESULTS)/5_route.odb,$(RESULTS)/4_cts.odb)))

clock-tree: $(BUILD)/cts.done
	rm -rf $(BUILD)/clock_tree
	mkdir -p $(BUILD)/clock_tree
	for corner in slow typ fast; do \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_ODB) CLOCK_ARRIVALS=$(BUILD)/clock_tree/$$corner.csv \
	    $(LAYOUT_TOOL) -exit -no_init -threads 4 scripts/clock_arrivals.tcl > $(BUILD)/clock_tree/$$corner.log 2>&1 \
	    || { tail -5 $(BUILD)/clock_tree/$$corner.log; exit 1; }; \
	done
	python3 scripts/check_clock_tree.py $(foreach corner,slow typ fast,$(BUILD)/clock_tree/$(corner).csv)

# The stages from the clk pin to the latest sink at slow, with each one's delay and span.
.PHONY: trunk-stages
trunk-stages: $(BUILD)/cts.done
	mkdir -p $(BUILD)/clock_tree
	CLOCK_CORNER=slow CLOCK_ODB=$(CLOCK_ODB) CLOCK_ARRIVALS=$(BUILD)/clock_tree/trunk_slow \
	  $(LAYOUT_TOOL) -exit -no_init -threads 4 scripts/trunk_stages.tcl > $(BUILD)/clock_tree/trunk_slow.log 2>&1 \
	  || { tail -5 $(BUILD)/clock_tree/trunk_slow.log; exit 1; }
	tail -1 $(BUILD)/clock_tree/trunk_slow.log
	column -s, -t $(BUILD)/clock_tree/trunk_slow_stages.csv

final-floorplan:
	$(FLOORPLAN_CHECK) --def $(SIGNED)/6_final.def

# The drop results are those of each grade's last sign-off run, whose power corner is the
# typical one at 1.20 V.
clock-cell-drop:
	status=0; for grade in $(GRADES); do \
	  echo "grade $$grade:"; \
	  python3 scripts/check_clock_drop.py --ir build/signoff/$$grade/ir --def $(SIGNED)/6_final.def \
	    --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef --supply 1.20 || status=1; \
	done; exit $$status

# Each check must reject its committed bad case, for the reason that the case was made for.
check-cases:
	mkdir -p $(BUILD)/cases
	python3 scripts/check_clock_tree.py tests/cases/clock_arrivals_late_macro.csv > $(BUILD)/cases/clock_tree.log; \
	test $$? = 1 && grep "^FAIL  slow clk: skew" $(BUILD)/cases/clock_tree.log
	python3 scripts/check_clock_drop.py --ir tests/cases/clock_drop/ir --def tests/cases/clock_drop/layout.def \
	  --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef --supply 1.20 > $(BUILD)/cases/clock_drop.log; \
	test $$? = 1 && grep "^FAIL  VDD" $(BUILD)/cases/clock_drop.log

OWN_CHECKS := known-outputs scan-shift mbist-netlist clock-tree final-floorplan clock-cell-drop
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# CONTINUOUS INTEGRATION
# A step that fails passes only while signoff/pending holds the row named beside it. A layout
# stage that fails also stops the stages after it, which then need their own rows, and the
# checks run on the last stage reached. Each step's output is kept in $(CI_LOGS) and printed
# when the step ends; the last lines of every failed step's log are printed again above the
# summary, so that a short excerpt of the end of the output shows why it failed.
CI_STEPS := model-test signoff-bench synth floorplan place:placement check-floorplan:floorplan early \
	cts:clock_tree global-route:global_route route:detailed_route route-check:detailed_route \
	timing-check:route-slack equivalence check-cases bench-cases
LAYOUT_STAGES := place cts global-route route
PENDING ?= signoff/pending
CI_LOGS = $(BUILD)/ci
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	passed=0; failed=0; pending=0; blocked=""; failures=""; \
	for entry in $(CI_STEPS); do \
	  step=$${entry%%:*}; key=$${entry#*:}; [ "$$key" = "$$entry" ] && key=""; \
	  if [ -n "$$blocked" ] && [ -n "$$key" ]; then \
	    if grep -q "^$$key " $(PENDING); then pending=$$((pending + 1)); echo "NOT REACHED (pending $$key): $$step"; \
	    else failed=$$((failed + 1)); failures="$$failures $$step"; echo "FAILED: $$step not reached and $$key not pending"; fi; \
	    continue; \
	  fi; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; status=$$?; \
	  cat $(CI_LOGS)/$$step.log; \
	  echo "CI STEP $$step: exit $$status, $$(( $$(date +%s) - start )) s" | tee -a $(CI_LOGS)/steps.txt; \
	  if [ $$status = 0 ]; then passed=$$((passed + 1)); \
	  elif [ -n "$$key" ] && grep -q "^$$key " $(PENDING); then \
	    pending=$$((pending + 1)); echo "PENDING ($$key): $$step"; \
	    case " $(LAYOUT_STAGES) " in *" $$step "*) blocked=$$step;; esac; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "FAILED: $$step"; fi; \
	done; \
	for step in $$failures; do \
	  echo "== last lines of the failed step $$step ($(CI_LOGS)/$$step.log)"; \
	  tail -n 15 $(CI_LOGS)/$$step.log 2> /dev/null | cut -c1-200; \
	done; \
	echo "$$pending failed or not reached, each listed in $(PENDING)"; \
	echo "$$passed passed, $$failed failed$${failures:+:$$failures}"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

# STRICTER ANTENNA CHECK
# The kit's antenna deck credits a diode to a gate wherever the two are joined at any metal,
# and so passes a gate whose diode only a higher metal joins. This copy of the deck, written
# into the build folder at run time, counts a net's metal for its gates unless a diode of over
# 0.16 um2 sits on that net, and gives no net the diode flag. It reads the signed-off GDS (about
# an hour at eight threads, 10 GB). ANTENNA_FAULT=1 runs it on a copy without the antenna
# diodes, which must fail.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR = $(abspath $(BUILD))/antenna_strict
ANTENNA_GDS = $(if $(ANTENNA_FAULT),$(ANTENNA_DIR)/no_diodes.gds,$(abspath $(SIGNED))/6_final.gds)
.PHONY: antenna-strict
antenna-strict:
	test -f $(SIGNED)/6_final.gds
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	$(if $(ANTENNA_FAULT),$(PYTHON_EXE) scripts/drop_cells.py $(abspath $(SIGNED))/6_final.gds capua_mc sg13g2_antennanp $(ANTENNA_GDS))
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(ANTENNA_GDS) -rd topcell=capua_mc \
	  -rd report=$(ANTENNA_DIR)/strict.lyrdb -rd threads=8 > $(ANTENNA_DIR)/strict.log 2>&1 \
	  || { tail -5 $(ANTENNA_DIR)/strict.log; exit 2; }
	python3 scripts/antenna_markers.py $(ANTENNA_DIR)/strict.lyrdb

# HAND-OFF VIEWS
# The views are made from the signed-off layout unless VIEWS_ODB names another final
# database. Its GDS and DEF are taken from beside it.
.PHONY: views views-check
VIEWS_ODB ?= $(SIGNED)/6_final.odb
VIEWS_SOURCE = $(if $(filter file,$(origin VIEWS_ODB)),$(BUILD)/eco.done,$(VIEWS_ODB))
VIEWS_LAYOUT = $(dir $(abspath $(VIEWS_ODB)))
VIEWS_DIR = $(abspath $(BUILD))/views
VIEWS_CORNERS := slow typ fast
VIEWS_ENV = VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_DIR=$(VIEWS_DIR)

# The rules give one extraction model, the nominal one, which is the typical corner's. The
# slow and fast files take 12% more and less wire capacitance, as the sign-off extraction's
# maximum and minimum corners do on this kit.
views: $(VIEWS_DIR)/views.done
$(VIEWS_DIR)/views.done: $(VIEWS_SOURCE) $(wildcard flow/views_*.tcl) constraints/capua_mc_func.sdc \
		constraints/capua_mc_shift.sdc scripts/spef_corner.py
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/work
	cp $(VIEWS_LAYOUT)6_final.gds $(VIEWS_DIR)/capua_mc.gds
	$(VIEWS_ENV) $(VIEWS_SESSION) flow/views_layout.tcl > $(VIEWS_DIR)/work/layout.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/work/layout.log; exit 1; }
	mv $(VIEWS_DIR)/capua_mc_nominal.spef $(VIEWS_DIR)/capua_mc_typ.spef
	python3 scripts/spef_corner.py --scale 1.12 $(VIEWS_DIR)/capua_mc_typ.spef $(VIEWS_DIR)/capua_mc_slow.spef
	python3 scripts/spef_corner.py --scale 0.88 $(VIEWS_DIR)/capua_mc_typ.spef $(VIEWS_DIR)/capua_mc_fast.spef
	for mode in func shift; do \
	  VIEWS_MODE=$$mode $(VIEWS_ENV) $(VIEWS_SESSION) flow/views_sdc.tcl > $(VIEWS_DIR)/work/sdc_$$mode.log 2>&1 \
	    || { tail -5 $(VIEWS_DIR)/work/sdc_$$mode.log; exit 1; }; \
	done
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_CORNER=$$corner $(VIEWS_ENV) $(VIEWS_SESSION) flow/views_liberty.tcl > $(VIEWS_DIR)/work/liberty_$$corner.log 2>&1 \
	    || { tail -5 $(VIEWS_DIR)/work/liberty_$$corner.log; exit 1; }; \
	done
	touch $@

# The LEF's pins are read back against the DEF's, and each Liberty is timed against the
# flat layout at its own corner. VIEWS_FAULT=lef moves the clock pin to another layer in a
# copy of the LEF, and VIEWS_FAULT=liberty times the slow corner with the fast Liberty.
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_CHECK_LEF = $(if $(filter lef,$(VIEWS_FAULT)),$(VIEWS_CHECK_DIR)/capua_mc_fault.lef,$(VIEWS_DIR)/capua_mc.lef)
VIEWS_CHECK_LIBERTY = $(VIEWS_DIR)/capua_mc_$(if $(filter liberty,$(VIEWS_FAULT)),$(if $(filter slow,$(1)),fast,$(1)),$(1)).lib
views-check: $(VIEWS_DIR)/views.done
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	sed '0,/^ *LAYER Metal2 ;/s/Metal2/Metal3/' $(VIEWS_DIR)/capua_mc.lef > $(VIEWS_CHECK_DIR)/capua_mc_fault.lef
	failed=0; \
	python3 scripts/check_lef.py --lef $(VIEWS_CHECK_LEF) --def $(VIEWS_LAYOUT)6_final.def || failed=1; \
	$(foreach corner,$(VIEWS_CORNERS), \
	for side in flat model; do \
	  VIEWS_CORNER=$(corner) VIEWS_CHECK_SIDE=$$side VIEWS_CHECK_LIBERTY=$(call VIEWS_CHECK_LIBERTY,$(corner)) \
	    VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) $(VIEWS_ENV) $(VIEWS_SESSION) flow/views_check.tcl \
	    > $(VIEWS_CHECK_DIR)/$${side}_$(corner).log 2>&1 || { tail -5 $(VIEWS_CHECK_DIR)/$${side}_$(corner).log; failed=1; }; \
	done;) \
	python3 scripts/check_liberty.py --flat $(VIEWS_CHECK_DIR)/flat_*.csv --model $(VIEWS_CHECK_DIR)/model_*.csv \
	  > $(VIEWS_CHECK_DIR)/liberty.txt || failed=1; \
	grep -v " pass$$" $(VIEWS_CHECK_DIR)/liberty.txt; \
	exit $$failed

# The per-rail IR report is written from the drop results of the last sign-off run. The
# solver holds the 16 um straps' nodes around each feed point beyond the 10 um pin, so a tap's
# current is counted where it crosses a box of 40 um about the point (10 um left a third out).
IR_RUN ?= build/signoff/capua_mc_170
IR_CONFIG ?= $(GRADE_CONFIG)
IR_LAYOUT ?= the timing ECO's layout
.PHONY: ir-report
ir-report:
	python3 scripts/ir_report.py --run $(IR_RUN) --config $(IR_CONFIG) --layout "$(IR_LAYOUT)" \
	  --tap-size 40 --history runs/ir-hot-spots.csv --output runs/ir-report.rst
