# TOOLS
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck
TOOL_VERSIONS := $(shell for tool in $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE); do $$tool --version 2>&1 | head -1; done)

# SYNTHESIS
# Synthesis, the reference for the equivalence job and the hierarchy for the
# cell count all read one copy of the RTL, taken when the stage starts.
SYNTH_LIBS := $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/,$(RTL_FILES))

define run_synthesis
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	cp --parents $(RTL_FILES) $(SYNTH_DIR)/
	TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(SYNTH_RTL)" SDC=$(FLOW_SDC) \
	  CELL_LIB=$(CELL_LIB_SLOW) MACRO_LIBS="$(MACRO_LIBS_SLOW)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" THREADS=$(THREADS) \
	  $(SYNTHESIS) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTHESIS) elab --top $(TOP) --keep-hier $(addprefix --lib ,$(SYNTH_LIBS)) \
	  -o $(SYNTH_DIR)/hierarchy.sv $(SYNTH_RTL) > $(SYNTH_DIR)/hierarchy.log 2>&1 || { cat $(SYNTH_DIR)/hierarchy.log; exit 1; }
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(SYNTH_DIR)/reference.findings -o $(SYNTH_DIR)/reference.v $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/reference.log 2>&1 || { cat $(SYNTH_DIR)/reference.log; exit 1; }
	python3 scripts/cell_counts.py --top $(TOP) --hierarchy $(SYNTH_DIR)/hierarchy.sv \
	  --netlist $(SYNTH_DIR)/$(TOP).v > $(SYNTH_DIR)/cells_by_module.txt
	cp $(FLOW_SDC) $(SYNTH_DIR)/$(TOP).sdc
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells_by_module.txt
endef

# LAYOUT
# The flow's own make runs on the router, from the netlist and constraints of
# synthesis; placement stops after detailed placement, and the later stages
# go on from its database.
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(LAYOUT_DIR)) FLOW_VARIANT=base \
  OPENROAD_EXE=$(shell command -v $(LAYOUT)) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(TOP).v) SDC_FILE=$(abspath $(SYNTH_DIR)/$(TOP).sdc)

# FLOW SETTINGS
# Every variable that the flow configuration sets, as the flow's own make
# prints it after the command line and the environment, for the layout
# stamps. It is read once in a make call.
FLOW_SETTING_NAMES := $(shell sed -nE 's/^(export +)?([A-Z_][A-Z0-9_]*) *[:?+]?=.*/\2/p' $(FLOW_CONFIG))

define read_flow_settings
$(if $(FLOW_SETTING_NAMES),,$(error no flow settings found in $(FLOW_CONFIG)))
$(eval FLOW_SETTINGS := $(subst $(CURDIR),.,$(shell $(LAYOUT_MAKE) -s $(addprefix print-,$(FLOW_SETTING_NAMES)))))
$(if $(filter 0,$(.SHELLSTATUS)),,$(error flow settings of $(FLOW_CONFIG) unreadable))
endef

FLOW_SETTINGS = $(strip $(read_flow_settings))$(FLOW_SETTINGS)

# Only the files of steps 1 to 3 are removed. make has read the dates of the
# later stages' databases already and would not rebuild them in this call,
# so they stay, and their own stamps redo them when the placement changes.
LAYOUT_FOLDERS := $(foreach folder,results logs reports,$(LAYOUT_DIR)/$(folder)/ihp-sg13g2/$(TOP)/base)

define run_placement
	rm -f $(PLACED_DEF) $(PLACED_NETLIST)
	rm -rf $(addsuffix /[123]_*,$(LAYOUT_FOLDERS)) $(RESULTS_DIR)/clock_period.txt
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_MAKE) place > $(LAYOUT_DIR)/flow.log 2>&1 || { tail -40 $(LAYOUT_DIR)/flow.log; exit 1; }
	ODB=$(RESULTS_DIR)/3_place.odb DEF=$(PLACED_DEF) NETLIST=$(PLACED_NETLIST) \
	  $(LAYOUT) -no_init -no_splash -exit tools/export.tcl > $(LAYOUT_DIR)/export.log 2>&1 || { cat $(LAYOUT_DIR)/export.log; exit 1; }
endef

# CLOCK TREE, ROUTING AND FINISHING
# The flow's own steps of each stage run from the database of the stage
# before, whatever the files' dates, each with a log of its own.
define run_clock_tree
	rm -f $(RESULTS_DIR)/4_*
	$(LAYOUT_MAKE) do-cts > $(LAYOUT_DIR)/cts.log 2>&1 || { tail -40 $(LAYOUT_DIR)/cts.log; exit 1; }
endef

define run_routing
	rm -f $(RESULTS_DIR)/5_*
	$(LAYOUT_MAKE) do-route > $(LAYOUT_DIR)/route.log 2>&1 || { tail -40 $(LAYOUT_DIR)/route.log; exit 1; }
endef

define run_finishing
	rm -f $(RESULTS_DIR)/6_*
	$(LAYOUT_MAKE) do-finish do-gds > $(LAYOUT_DIR)/finish.log 2>&1 || { tail -40 $(LAYOUT_DIR)/finish.log; exit 1; }
endef

# METAL-ONLY ECO
# The flow's run target loads the final database with the flow's settings;
# its log is piped, so the verdict is read from the script's last line.
define run_eco_metal
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=eco_$(notdir $(ECO)) \
	  ECO_CHANGES=$(abspath $(ECO)/change.txt) ECO_DIR=$(abspath $(ECO_DIR)) > $(ECO_DIR)/eco.log.part 2>&1; \
	  grep '^ECO' $(ECO_DIR)/eco.log.part; grep -q '^ECO: PASS' $(ECO_DIR)/eco.log.part
	mv $(ECO_DIR)/eco.log.part $(ECO_DIR)/eco.log
endef

# HAND-OFF VIEWS
# One session for each corner's timing model; the LEF comes with the slow one.
# $(1) corner, $(2) its Liberty files
define run_view
	DESIGN_NAME=$(TOP) TECH_LEF=$(TECH_LEF) SC_LEF=$(CELL_LEF) ADDITIONAL_LEFS="$(MACRO_LEFS)" \
	  VIEW_CORNER=$(1) VIEW_LIBS="$(2)" VIEW_ODB=$(RESULTS_DIR)/6_final.odb VIEW_SDC=$(VIEW_CONSTRAINTS) \
	  VIEW_SPEF=$(RESULTS_DIR)/6_final.spef VIEW_DIR=$(VIEWS_DIR) VIEW_WORK=$(LAYOUT_DIR)/views \
	  $(LAYOUT) -no_init -no_splash -exit $(VIEW_SCRIPT) > $(LAYOUT_DIR)/views/$(1).log 2>&1 || { cat $(LAYOUT_DIR)/views/$(1).log; exit 1; }
endef

define run_views
	rm -rf $(VIEWS_DIR) $(LAYOUT_DIR)/views
	mkdir -p $(VIEWS_DIR) $(LAYOUT_DIR)/views
	$(call run_view,slow,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW))
	$(call run_view,typ,$(CELL_LIB_TYP) $(MACRO_LIBS_TYP))
	$(call run_view,fast,$(CELL_LIB_FAST) $(MACRO_LIBS_FAST))
	cp $(FILLED_GDS) $(VIEWS_DIR)/$(TOP).gds
	cp $(RESULTS_DIR)/6_final.v $(VIEWS_DIR)/$(TOP).v
	cp $(RESULTS_DIR)/6_final.spef $(VIEWS_DIR)/$(TOP).spef
	cp $(RESULTS_DIR)/6_final.sdc $(VIEWS_DIR)/$(TOP).sdc
endef

# EQUIVALENCE
# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one level down. Scan outputs are taken off both
# sides, as the RTL ties them low until the chains are stitched. Where the RTL
# leaves a value open (x, z, undriven, full_case), the reference's findings say
# so and an x of the reference may take any value; the findings are printed.
EQUIV_OPEN_KINDS := x z undriven full_case parallel_case

define run_equivalence
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(EQUIV_DIR)/in/
	python3 tools/drop_port.py scan_out $(PLACED_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	grep -E '^($(subst $(space),|,$(EQUIV_OPEN_KINDS))) ' $(SYNTH_DIR)/reference.findings > $(EQUIV_DIR)/open_values.txt || true
	if [ -s $(EQUIV_DIR)/open_values.txt ]; then golden_x=dont_care; else golden_x=free; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(realpath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; } > $(EQUIV_DIR)/job.yaml
	cat $(EQUIV_DIR)/open_values.txt
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" run.log || tail -5 run.log; test $$status -eq 0
	touch $(EQUIV_DIR)/proved
endef

# SIMULATION
# One run for each entry of the bench's plusargs, as sign-off runs them
define run_bench
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(RTL_FILES) $(BENCH_FILES) $(filter-out $(SRAM_DIR)/verilog/%,$(CELL_MODELS)) tb/nene_edch_sram_models.sv > $(BENCH_DIR)/files.f
	python3 scripts/design_field.py $(DESIGN) bench.plusargs > $(BENCH_DIR)/runs.txt
	failed=0; \
	while read -r words; do \
	  name=$$(echo "$$words" | tr -d '+' | tr ' ' ','); \
	  $(SIMULATOR) sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) -D FUNCTIONAL --timescale $(BENCH_TIMESCALE) \
	    --threads $(THREADS) --seed 1 $$words +period_ns=$(CORE_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  status=$$?; last=$$(tail -1 $(BENCH_DIR)/$$name.log); echo "$$name: $$last"; \
	  test $$status -eq 0 && test "$$last" = "BENCH PASS" || failed=1; \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed -eq 0
endef

# PRESENCE
.PHONY: tools
tools:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  $$tool --version 2>&1 | head -1; \
	done

# The checker's own name for the equivalence stage
.PHONY: eqcheck
eqcheck: equivalence

# POWER ACTIVITY
# A run of the RTL for each workload finds where its window starts (the first
# TTI start marker, after reset and programming). The netlist then runs with
# the kit's cell models and writes the activity of every net of the design
# from there on. The netlist runs in two states, with every register and
# memory word of the design drawn from the start seed, so that no net is
# unknown in the window. A two-state run keeps to one core whatever its
# thread count, so the six runs of the three workloads and two seeds go side
# by side on one thread each.
POWER_RUNS = $(POWER_DIR):$(word 1,$(POWER_START_SEEDS)) $(POWER_SECOND_DIR):$(word 2,$(POWER_START_SEEDS))

define run_power_activity
	rm -rf $(foreach folder,$(POWER_FOLDERS),$(addprefix $(folder)/,$(POWER_WORKLOADS)))
	for workload in $(POWER_WORKLOADS); do \
	  mkdir -p $(POWER_DIR)/$$workload $(POWER_SECOND_DIR)/$$workload; \
	  printf '%s\n' $(RTL_FILES) $(BENCH_FILES) $(CELL_MODELS) > $(POWER_DIR)/$$workload/rtl.f; \
	  $(SIMULATOR) sim -f $(POWER_DIR)/$$workload/rtl.f --top $(BENCH_TOP) --threads $(THREADS) --seed 1 \
	    +case=$$workload +case_dir=$(POWER_CASES) +period_ns=$(CORE_PERIOD) > $(POWER_DIR)/$$workload/rtl.log 2>&1; \
	  status=$$?; test $$status -eq 0 && test "$$(tail -1 $(POWER_DIR)/$$workload/rtl.log)" = "BENCH PASS" || { tail -5 $(POWER_DIR)/$$workload/rtl.log; exit 1; }; \
	  python3 scripts/power/activity_window.py --stim $(POWER_CASES)/$$workload/stim.hex --log $(POWER_DIR)/$$workload/rtl.log \
	    --period-ns $(CORE_PERIOD) > $(POWER_DIR)/$$workload/window_ps || exit 1; \
	  printf '%s\n' $(POWER_NETLIST) $(BENCH_FILES) $(CELL_MODELS) > $(POWER_DIR)/$$workload/netlist.f; \
	done
	pids=""; \
	for run in $(POWER_RUNS); do \
	  for workload in $(POWER_WORKLOADS); do \
	    folder=$${run%:*}; \
	    $(SIMULATOR) sim -f $(POWER_DIR)/$$workload/netlist.f --top $(BENCH_TOP) --threads 1 --seed 1 -nospecify \
	      --two-state=random:$${run##*:} --two-state-module $(TOP) \
	      +case=$$workload +case_dir=$(POWER_CASES) +period_ns=$(CORE_PERIOD) \
	      --activity $$folder/$$workload.saif.part --activity-scope $(BENCH_TOP).dut \
	      --activity-from $$(cat $(POWER_DIR)/$$workload/window_ps) > $$folder/$$workload/netlist.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for run in $(POWER_RUNS); do \
	  for workload in $(POWER_WORKLOADS); do \
	    log=$${run%:*}/$$workload/netlist.log; last=$$(tail -1 $$log); echo "$$workload, seed $${run##*:}: $$last"; \
	    test "$$last" = "BENCH PASS" || { tail -5 $$log; failed=1; }; \
	  done; \
	done; \
	test $$failed -eq 0
	for run in $(POWER_RUNS); do \
	  for workload in $(POWER_WORKLOADS); do mv $${run%:*}/$$workload.saif.part $${run%:*}/$$workload.saif || exit 1; done; \
	done
endef
