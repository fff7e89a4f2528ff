BUILD ?= build
TOP := nene_edch
THREADS := 4
CORE_PERIOD := 11.76

comma := ,
empty :=
space := $(empty) $(empty)

# SOURCES
DESIGN ?= design.json
RTL_FILES := $(shell python3 scripts/design_field.py $(DESIGN) files)
MACROS := $(shell python3 scripts/design_field.py $(DESIGN) macros)
BENCH_TOP := $(shell python3 scripts/design_field.py $(DESIGN) bench.top)
BENCH_FILES := $(shell python3 scripts/design_field.py $(DESIGN) bench.files)
BENCH_TIMESCALE := $(shell python3 scripts/design_field.py $(DESIGN) bench.timescale)
CASE_FILES := $(sort $(wildcard tests/cases/*/*.hex))
FLOW_SDC := constraints/nene_edch.sdc
MODE_SDC := constraints/nene_edch_func.sdc constraints/nene_edch_shift.sdc
FLOW_CONFIG ?= flow/config.mk
FLOW_HOOKS := $(wildcard $(dir $(FLOW_CONFIG))*.tcl)
SIGNOFF_CONFIG := signoff/nene_edch.toml
SIGNOFF_FILES := $(SIGNOFF_CONFIG) signoff/nene_edch.limits.toml $(wildcard signoff/pending)

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
CELL_MODELS := $(CELL_DIR)/verilog/sg13g2_udp.v $(CELL_DIR)/verilog/sg13g2_stdcell.v \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The platform bars these from synthesis and repair; instantiated clock gates stay
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# BUILD FOLDERS
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
RESULTS_DIR := $(LAYOUT_DIR)/results/ihp-sg13g2/$(TOP)/base
PLACED_DEF := $(LAYOUT_DIR)/placed.def
PLACED_NETLIST := $(LAYOUT_DIR)/placed.v
EQUIV_DIR := $(BUILD)/equivalence
BENCH_DIR := $(BUILD)/bench
SIGNOFF_DIR := $(BUILD)/signoff
STAMPS := $(BUILD)/stamps

include tools/tools.mk

.PHONY: all synth place early equivalence check-placed check-floorplan function bench model ci signoff FORCE
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

all: ci

# STAMPS
# A stamp holds a hash of its inputs' content and is rewritten only when that
# changes, so a stage is redone for new content and never for a new date.
define refresh_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_WORDS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): new inputs"; fi
endef

# SYNTHESIS
synth: $(SYNTH_DIR)/$(TOP).v

$(STAMPS)/synth: STAMP_WORDS = $(TOOL_VERSIONS) $(DONT_USE_CELLS)
$(STAMPS)/synth: $(DESIGN) $(RTL_FILES) $(FLOW_SDC) $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) $(MACRO_LEFS) \
  tools/tools.mk tools/synth.tcl scripts/cell_counts.py FORCE
	$(refresh_stamp)

$(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc $(SYNTH_DIR)/reference.v &: $(STAMPS)/synth
	$(run_synthesis)

# PLACEMENT
place: $(PLACED_DEF)

$(STAMPS)/place: STAMP_WORDS = $(TOOL_VERSIONS) $(THREADS)
$(STAMPS)/place: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc $(FLOW_CONFIG) $(FLOW_HOOKS) tools/tools.mk tools/export.tcl FORCE
	$(refresh_stamp)

$(PLACED_DEF) $(PLACED_NETLIST) &: $(STAMPS)/place
	$(run_placement)

# The flow's own checks on the placed design: every endpoint constrained,
# every constraint matching, every macro legal and every supply pin connected
check-placed: $(BUILD)/check_placed.log

$(STAMPS)/check_placed: $(PLACED_DEF) $(FLOW_SDC) scripts/check_placed.tcl FORCE
	$(refresh_stamp)

$(BUILD)/check_placed.log: $(STAMPS)/check_placed
	LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" LIB_FILES="$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)" \
	  DEF=$(PLACED_DEF) SDC=$(FLOW_SDC) openroad -no_init -no_splash -exit scripts/check_placed.tcl > $@.part 2>&1; \
	  status=$$?; tail -12 $@.part; test $$status -eq 0
	mv $@.part $@

check-floorplan: $(BUILD)/check_floorplan.log

$(STAMPS)/check_floorplan: $(PLACED_DEF) $(SYNTH_DIR)/$(TOP).v $(FLOW_CONFIG) $(FLOW_HOOKS) scripts/check_floorplan.tcl FORCE
	$(refresh_stamp)

$(BUILD)/check_floorplan.log: $(STAMPS)/check_floorplan
	DEF=$(PLACED_DEF) NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_CONFIG=$(FLOW_CONFIG) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $@.part 2>&1; \
	  status=$$?; tail -12 $@.part; test $$status -eq 0
	mv $@.part $@

# EQUIVALENCE
# The last netlist of the flow against the RTL
equivalence: $(EQUIV_DIR)/proved

$(STAMPS)/equivalence: STAMP_WORDS = $(TOOL_VERSIONS)
$(STAMPS)/equivalence: $(PLACED_NETLIST) $(SYNTH_DIR)/reference.v tools/tools.mk tools/drop_port.py FORCE
	$(refresh_stamp)

$(EQUIV_DIR)/proved: $(STAMPS)/equivalence
	$(run_equivalence)

# SIGN-OFF
# Constraints and taps of the placed design in every mode and corner
early: $(SIGNOFF_DIR)/early.log

$(STAMPS)/early: $(PLACED_DEF) $(FLOW_SDC) $(MODE_SDC) $(SIGNOFF_FILES) $(DESIGN) FORCE
	$(refresh_stamp)

$(SIGNOFF_DIR)/early.log: $(STAMPS)/early
	mkdir -p $(SIGNOFF_DIR)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early -j $(THREADS) > $@.part 2>&1; \
	  status=$$?; tail -25 $@.part; test $$status -eq 0
	mv $@.part $@

# The design's description and the bench on the RTL
function: $(SIGNOFF_DIR)/function.log

$(STAMPS)/function: $(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(CASE_FILES) $(SIGNOFF_FILES) FORCE
	$(refresh_stamp)

$(SIGNOFF_DIR)/function.log: $(STAMPS)/function
	mkdir -p $(SIGNOFF_DIR)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(SIGNOFF_DIR)/function -j $(THREADS) > $@.part 2>&1; \
	  status=$$?; tail -25 $@.part; test $$status -eq 0
	mv $@.part $@

signoff:
	@echo "The flow stops after placement; the whole sign-off run waits for routing."
	@exit 1

# SIMULATION
bench: $(BENCH_DIR)/done

$(STAMPS)/bench: STAMP_WORDS = $(TOOL_VERSIONS)
$(STAMPS)/bench: $(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(CASE_FILES) tools/tools.mk FORCE
	$(refresh_stamp)

$(BENCH_DIR)/done: $(STAMPS)/bench
	$(run_bench)
	touch $@

# OWN CHECKS
# Four-state reset on the RTL, on RTL copies without a reset (which must fail)
# and on the synthesized netlist; scan shift through every stitched chain.
FOURSTATE_DIR := $(BUILD)/fourstate
SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_TRACE = python3 scripts/scan/trace_chains.py --top $(TOP) $(addprefix --liberty ,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)) \
  --clock core_clk:0-7 --clock ring_clk:8

include tools/fourstate.mk
include tools/scan.mk

.PHONY: fourstate fourstate-placed scan

fourstate: $(SYNTH_DIR)/$(TOP).v
	$(call run_fourstate,$(FOURSTATE_DIR)/rtl,$(RTL_FILES))
	$(run_fourstate_mutants)
	$(call run_fourstate,$(FOURSTATE_DIR)/netlist,$(SYNTH_DIR)/$(TOP).v)

# The stitched netlist drives scan_out from the last flop of each chain
fourstate-placed: $(PLACED_NETLIST)
	$(call run_fourstate,$(FOURSTATE_DIR)/placed,$(PLACED_NETLIST))

scan: $(SCAN_NETLIST)
	$(call run_scan,$(SCAN_DIR)/chains,$(SCAN_NETLIST))
	$(call run_scan_broken,$(SCAN_DIR)/broken,$(SCAN_NETLIST),$(SCAN_DIR)/chains)

# PROTOCOL MODELS
# Run by hand, outside CI
model:
	model/murphi/run_models.sh $(BUILD)/model

# CI
# Every stage runs, also after a failure, and the last line counts them
CI_STAGES := function fourstate place check-placed equivalence early check-floorplan scan

ci:
	@passed=0; failed=0; \
	for stage in $(CI_STAGES); do \
	  if $(MAKE) --no-print-directory $$stage; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$stage failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
