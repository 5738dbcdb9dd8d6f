# SYNTHESIS
SYNTH_TOOL = gatesyn
SYNTHESIZE = $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl $(1)

# LAYOUT
LAYOUT_TOOL := $(shell command -v laypnr)
# The trunk script (flow/clock_trunk.tcl) appends -clk_nets with its tap nets, so that the
# tree builder builds only the leaf trees. These arguments replace the flow's, so the
# cluster size of 8 (the library's fanout limit) is repeated, and -max_skew 0 keeps the
# builder balancing each leaf tree; the branches are balanced after it (flow/post_cts.tcl).
CTS_ARGS := -sink_clustering_size 8 -max_skew 0

# Repair settings of the layout tool (tools/repair_settings.tcl), sourced by the timing ECO.
export REPAIR_SETTINGS_TCL := $(PROJECT_DIR)/tools/repair_settings.tcl

# The timing ECO's repair keeps cells in place and copies no register, so that only new and
# resized cells move on the routed database (flow/eco.tcl).
ECO_REPAIR_ARGS := -skip_cell_moves -skip_placing_again -copy_registers off
# The timing ECO's hold repair mends only the ends that miss its margin. Without this, the layout
# tool pads ends that meet hold narrowly for coupling and variation (RSZ-9495): in run 013 two
# buffers and five resized cells brought every end to the margin of 0.02 ns at fast, and 1,975
# more buffers took hold on to +0.080 ns. Sign-off's hold check holds its own uncertainty.
ECO_HOLD_ARGS := -hold_missed_only

# SIMULATION
# Each run of the testbench's list passes when its last line is BENCH PASS and poppy exits 0,
# which it does not after an $error or a failed assertion.
SIM_MODELS = $(MACRO_MODELS) $(CELL_MODELS)
NETLIST_SIM := poppy sim -nospecify --threads 2 --build-threads 2
BENCH_TOP := $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")

# A testbench run that writes the switching activity of every net below the design as SAIF,
# from a time in ps to the end of the run: $(call ACTIVITY_SIM,FILE,FROM_PS)
BENCH_SIM = poppy sim --top $(BENCH_TOP) -nospecify --threads 1 --build-threads 1
ACTIVITY_SIM = $(BENCH_SIM) --activity $(1) --activity-scope $(BENCH_TOP).dut --activity-from $(2)

bench: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(BUILD)/bench
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BUILD)/bench/$$(echo $$run | tr -c 'a-zA-Z0-9_\n' _).log; \
	  poppy sim --top $(BENCH_TOP) -nospecify $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	    $$(echo $$run | tr , ' ') +period_ns=6.25 > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status = 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "pass  $$run"; \
	  else echo "FAIL  $$run (exit $$status, $$(grep -c 'ProcAssertFail' $$log) assertion failures, $$log)"; failed=1; fi; \
	done; \
	exit $$failed

# EQUIVALENCE
# The RTL is proved equal to the synthesized netlist with registers free, and that netlist
# equal to the last netlist of the layout, routed where routing has finished, register by
# register. The checker refuses paths through a symbolic link and inputs in its working
# folder, so each job runs in the real build folder with its inputs one folder below.
EQUIVALENCE_ODB = $(RESULTS)/$(if $(wildcard $(BUILD)/route.done),5_route,$(if $(wildcard $(BUILD)/cts.done),4_cts,3_place)).odb
EQUIVALENCE_JOB = sed -e "s|@KIT_DIR@|$(KIT_DIR)|g" -e "s|@SRAM_DIR@|$(SRAM_DIR)|g"
UNTIE_SCAN = sed -e 's/, scan_out);$$/);/' -e 's/^  output \[15:0\] scan_out;/  wire [15:0] scan_out;/'

equivalence: $(BUILD)/place.done
	rm -rf $(BUILD)/equivalence
	mkdir -p $(BUILD)/equivalence/rtl/inputs $(BUILD)/equivalence/layout/inputs
	$(SYNTH_TOOL) ref --top capua_mc --remove-port scan_out \
	  --lib $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach macro,$(SRAM_MACROS),--lib $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
	  --findings $(BUILD)/equivalence/rtl/inputs/ref.found -o $(BUILD)/equivalence/rtl/inputs/ref.v $(RTL_FILES)
	cp -r $(SYNTH_DIR)/stages $(BUILD)/equivalence/rtl/inputs/stages
	$(UNTIE_SCAN) $(SYNTH_NETLIST) > $(BUILD)/equivalence/rtl/inputs/synth.v
	cp $(BUILD)/equivalence/rtl/inputs/synth.v $(BUILD)/equivalence/layout/inputs/synth.v
	NETLIST_ODB=$(EQUIVALENCE_ODB) NETLIST_FILE=$(abspath $(BUILD))/equivalence/layout/inputs/layout.v \
	  $(LAYOUT_TOOL) -exit -no_init flow/equivalence_netlist.tcl
	$(EQUIVALENCE_JOB) tools/equivalence_rtl.yaml > $(BUILD)/equivalence/rtl/job.yaml
	$(EQUIVALENCE_JOB) tools/equivalence_layout.yaml > $(BUILD)/equivalence/layout/job.yaml
	for job in rtl layout; do \
	  (cd $$(realpath $(BUILD)/equivalence/$$job) && eqcheck --config job.yaml > eqcheck.out 2>&1) \
	    || { tail -3 $(BUILD)/equivalence/$$job/eqcheck.out; exit 1; }; \
	  grep -m1 Verdict $(BUILD)/equivalence/$$job/eqcheck.out | cut -c1-160; \
	done

# KNOWN OUTPUTS AFTER RESET
# The testbench runs under a watcher that reports every unknown control output once both
# resets are released: three runs on the RTL and the workload on the synthesized netlist.
# KNOWN_OUTPUTS_PATCH applies a patch to a copy of the RTL first, and the netlist is left out.
.PHONY: known-outputs
KNOWN_OUTPUTS_DIR = $(BUILD)/known_outputs
KNOWN_OUTPUTS = log=$(KNOWN_OUTPUTS_DIR)/$(1).log; \
	poppy sim --top known_outputs_tb -nospecify $(SIM_MODELS) $(2) $(BENCH_FILES) scripts/known_outputs_tb.sv \
	  +test=$(3) +period_ns=6.25 > $$log 2>&1; \
	grep "^UNKNOWN" $$log; \
	result=$$(grep "^CONTROL OUTPUTS" $$log); \
	echo "$(1): $${result:-no result, see $$log}"; \
	case "$$result" in "CONTROL OUTPUTS KNOWN"*) ;; *) failed=1 ;; esac

known-outputs: $(RTL_FILES) $(BENCH_FILES) scripts/known_outputs_tb.sv $(if $(KNOWN_OUTPUTS_PATCH),,$(SYNTH_NETLIST))
	rm -rf $(KNOWN_OUTPUTS_DIR)
	mkdir -p $(KNOWN_OUTPUTS_DIR)
	cp --parents $(RTL_FILES) $(KNOWN_OUTPUTS_DIR)
	$(if $(KNOWN_OUTPUTS_PATCH),patch -p1 -d $(KNOWN_OUTPUTS_DIR) < $(KNOWN_OUTPUTS_PATCH))
	failed=0; \
	for run in workload reset_core reset_reg; do \
	  $(call KNOWN_OUTPUTS,rtl_$$run,$(addprefix $(KNOWN_OUTPUTS_DIR)/,$(RTL_FILES)),$$run); \
	done; \
	$(if $(KNOWN_OUTPUTS_PATCH),,$(call KNOWN_OUTPUTS,netlist_workload,$(SYNTH_NETLIST),workload);) \
	exit $$failed

# SWITCHING ACTIVITY
# The workload against denser folds and the dense and face-heavy runs, each over the window
# from the end of the case-table load to the end of the run (make -j 4 activity). Every run
# loads the table first after the same reset, so the workload's table_loaded_ns starts each
# window. The power estimate scales the workload's power of the sign-off output in
# SIGNOFF_DIR, where there is one.
ACTIVITY_DIR = $(BUILD)/activity
ACTIVITY_RUNS = workload fold_85 fold_81 fold_73 dense face_heavy
ACTIVITY_ARGS_workload = +test=workload
ACTIVITY_ARGS_fold_85 = +test=fold +fold_period=85
ACTIVITY_ARGS_fold_81 = +test=fold +fold_period=81
ACTIVITY_ARGS_fold_73 = +test=fold +fold_period=73 +blocks=7
ACTIVITY_ARGS_dense = +test=dense
ACTIVITY_ARGS_face_heavy = +test=face_heavy
.PHONY: activity
activity: $(foreach run,$(ACTIVITY_RUNS),$(ACTIVITY_DIR)/$(run).saif) scripts/activity.py
	python3 scripts/activity.py --dir $(ACTIVITY_DIR) \
	  $(if $(wildcard $(SIGNOFF_DIR)/power/instances.tsv),--signoff $(SIGNOFF_DIR)) $(ACTIVITY_RUNS) \
	  > $(ACTIVITY_DIR)/activity.txt
	cat $(ACTIVITY_DIR)/activity.txt

$(ACTIVITY_DIR)/window.ps: $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(ACTIVITY_DIR)
	$(BENCH_SIM) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) +test=workload +period_ns=6.25 \
	  > $(ACTIVITY_DIR)/window.log 2>&1
	sed -n 's/^FIGURE table_loaded_ns \([0-9]*\)$$/\1000/p' $(ACTIVITY_DIR)/window.log | grep . > $@.new
	mv $@.new $@

$(ACTIVITY_DIR)/%.saif: $(ACTIVITY_DIR)/window.ps
	$(call ACTIVITY_SIM,$@,$$(cat $<)) $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(ACTIVITY_ARGS_$*) \
	  +period_ns=6.25 > $(ACTIVITY_DIR)/$*.log 2>&1 || (tail -3 $(ACTIVITY_DIR)/$*.log; exit 1)

# FAULT CASES OF THE TESTBENCH
# Each patch breaks a copy of the RTL, and the run named beside it must fail. A stuck bit in
# case table C0 must fail memory BIST on the synthesized netlist, with C0 as the first failing macro.
BENCH_CASES := payload_reset:reset_reg fifo_read_side:reset_reg reset_stage_test_mode:registers
.PHONY: bench-cases
bench-cases: $(RTL_FILES) $(BENCH_FILES) $(SYNTH_NETLIST)
	rm -rf $(BUILD)/bench_cases
	failed=0; \
	for entry in $(BENCH_CASES); do \
	  case=$${entry%%:*}; run=$${entry#*:}; dir=$(BUILD)/bench_cases/$$case; \
	  mkdir -p $$dir; cp --parents $(RTL_FILES) $$dir; patch -s -p1 -d $$dir < tests/cases/$$case.patch; \
	  poppy sim --top $(BENCH_TOP) -nospecify $(SIM_MODELS) $(addprefix $$dir/,$(RTL_FILES)) $(BENCH_FILES) \
	    +test=$$run +period_ns=6.25 > $$dir/run.log 2>&1; \
	  if grep -q "^BENCH FAIL" $$dir/run.log; then echo "caught  $$case by $$run"; \
	  else echo "MISSED  $$case by $$run ($$dir/run.log)"; failed=1; fi; \
	done; \
	$(MAKE) --no-print-directory mbist-netlist NETLIST=$(SYNTH_NETLIST) MBIST_FAULT=20.131.63.0 \
	  BUILD=$(BUILD)/bench_cases > $(BUILD)/bench_cases/mbist.log 2>&1; \
	if grep -q "^FAIL  BIST fails, first failing macro 20 (C0)" $(BUILD)/bench_cases/mbist.log; then \
	  echo "caught  stuck bit in C0 by mbist-netlist"; \
	else echo "MISSED  stuck bit in C0 by mbist-netlist ($(BUILD)/bench_cases/mbist.log)"; failed=1; fi; \
	exit $$failed

# HAND-OFF VIEWS
VIEWS_SESSION = $(LAYOUT_TOOL) -exit -no_init -threads 4
