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
FLOW_SCRIPTS := $(dir $(FLOW_CONFIG))
CTS_HOOKS := $(addprefix $(FLOW_SCRIPTS),clock_gates.tcl port_buffers.tcl tree_repair.tcl)
ROUTE_HOOKS := $(addprefix $(FLOW_SCRIPTS),route_repair.tcl port_fit.tcl fill_windows.tcl)
VIEW_SCRIPT := $(FLOW_SCRIPTS)views.tcl
PICTURE_SCRIPT := $(FLOW_SCRIPTS)picture.tcl
ECO_SCRIPT := $(FLOW_SCRIPTS)eco_metal.tcl
FLOW_HOOKS := $(filter-out $(CTS_HOOKS) $(ROUTE_HOOKS) $(VIEW_SCRIPT) $(PICTURE_SCRIPT) $(ECO_SCRIPT),$(wildcard $(FLOW_SCRIPTS)*.tcl))
SIGNOFF_CONFIG := signoff/nene_edch.toml
SIGNOFF_FILES := $(SIGNOFF_CONFIG) signoff/nene_edch.common.toml signoff/nene_edch.limits.toml $(wildcard signoff/pending)

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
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
CTS_DB := $(RESULTS_DIR)/4_cts.odb
ROUTED_DB := $(RESULTS_DIR)/5_route.odb
FINAL_FILES := $(addprefix $(RESULTS_DIR)/6_final.,odb def v sdc spef gds)
VIEWS_DIR := $(BUILD)/views
PICTURE := $(BUILD)/final.png
EQUIV_DIR := $(BUILD)/equivalence
BENCH_DIR := $(BUILD)/bench
SIGNOFF_DIR := $(BUILD)/signoff
# The whole run's DRC of the filled GDS spends about five hours of decks;
# eight of them side by side bring it near its longest deck, about 70 minutes.
SIGNOFF_JOBS ?= 8
STAMPS := $(BUILD)/stamps

include tools/tools.mk

.PHONY: all synth place cts route gds views picture early equivalence check-placed check-floorplan function bench model ci signoff FORCE
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

all: ci

# STAMPS
# A stamp holds a hash of its inputs' content and is rewritten only when that
# changes, so a stage is redone for new content and never for a new date.
# The layout stamps also hold the flow's settings as the flow reads them, so
# a setting given on the command line or in the environment counts too.
# A stamp whose input has gone fails instead of hashing the rest. Only a
# recipe that deletes another rule's target can cause that.
define refresh_stamp
	@mkdir -p $(@D)
	@for input in $(filter-out FORCE,$^); do test -e $$input || { echo "$(@F): $$input is missing"; exit 1; }; done
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_WORDS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): new inputs"; fi
endef

# SYNTHESIS
synth: $(SYNTH_DIR)/$(TOP).v

$(STAMPS)/synth: private STAMP_WORDS = $(TOOL_VERSIONS) $(DONT_USE_CELLS)
$(STAMPS)/synth: $(DESIGN) $(RTL_FILES) $(FLOW_SDC) $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) $(MACRO_LEFS) \
  tools/tools.mk tools/synth.tcl scripts/cell_counts.py FORCE
	$(refresh_stamp)

$(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc $(SYNTH_DIR)/reference.v &: $(STAMPS)/synth
	$(run_synthesis)

# PLACEMENT
place: $(PLACED_DEF)

$(STAMPS)/place: private STAMP_WORDS = $(TOOL_VERSIONS) $(THREADS) $(FLOW_SETTINGS)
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

$(STAMPS)/check_floorplan: private STAMP_WORDS = $(FLOW_SETTINGS)
$(STAMPS)/check_floorplan: $(PLACED_DEF) $(SYNTH_DIR)/$(TOP).v $(FLOW_CONFIG) $(FLOW_HOOKS) scripts/check_floorplan.tcl FORCE
	$(refresh_stamp)

$(BUILD)/check_floorplan.log: $(STAMPS)/check_floorplan
	DEF=$(PLACED_DEF) NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_CONFIG=$(FLOW_CONFIG) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $@.part 2>&1; \
	  status=$$?; tail -12 $@.part; test $$status -eq 0
	mv $@.part $@

# CLOCK TREE, ROUTING AND FINISHING
# Each stage starts from the database of the stage before and is redone
# only when that database or its own settings change.
cts: $(CTS_DB)

$(STAMPS)/cts: private STAMP_WORDS = $(TOOL_VERSIONS) $(THREADS) $(FLOW_SETTINGS)
$(STAMPS)/cts: $(PLACED_DEF) $(SYNTH_DIR)/$(TOP).sdc $(FLOW_CONFIG) $(CTS_HOOKS) tools/tools.mk FORCE
	$(refresh_stamp)

$(CTS_DB): $(STAMPS)/cts
	$(run_clock_tree)

route: $(ROUTED_DB)

$(STAMPS)/route: private STAMP_WORDS = $(TOOL_VERSIONS) $(THREADS) $(FLOW_SETTINGS)
$(STAMPS)/route: $(CTS_DB) $(FLOW_CONFIG) $(ROUTE_HOOKS) tools/tools.mk FORCE
	$(refresh_stamp)

$(ROUTED_DB): $(STAMPS)/route
	$(run_routing)

# Extraction, the final database, netlist and DEF, and the GDS merge
gds: $(RESULTS_DIR)/6_final.gds

$(STAMPS)/finish: private STAMP_WORDS = $(TOOL_VERSIONS) $(THREADS) $(FLOW_SETTINGS)
$(STAMPS)/finish: $(ROUTED_DB) $(FLOW_CONFIG) tools/tools.mk FORCE
	$(refresh_stamp)

$(FINAL_FILES) &: $(STAMPS)/finish
	$(run_finishing)

# METAL FILL
# Fill on Metal1 to TopMetal1 and on the front-end layers for the kit's
# density rules, added to the GDS alone. Sign-off reads the filled GDS.
FILL_DIR := $(BUILD)/fill
FILLED_GDS := $(FILL_DIR)/$(TOP).gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: fill

fill: $(FILLED_GDS)

$(STAMPS)/fill: $(RESULTS_DIR)/6_final.gds scripts/fill/fill.py FORCE
	$(refresh_stamp)

$(FILLED_GDS): $(STAMPS)/fill
	mkdir -p $(FILL_DIR)
	$(KLAYOUT_PYTHON) scripts/fill/fill.py --gds $(RESULTS_DIR)/6_final.gds --top $(TOP) --threads $(THREADS) \
	  --out $(FILL_DIR)/part.gds --report $(FILL_DIR)/density.rpt > $(FILL_DIR)/fill.log 2>&1; \
	  status=$$?; tail -12 $(FILL_DIR)/fill.log; test $$status -eq 0
	mv $(FILL_DIR)/part.gds $@

# TopVia2 and TopMetal2 stay empty for the chip's straps and fill. This
# check stands in for the kit's TopMetal2 density rule, which only the chip
# can meet.
.PHONY: check-top-layers

check-top-layers: $(FILL_DIR)/top_layers.log

$(FILL_DIR)/top_layers.log: $(FILLED_GDS) scripts/fill/check_top_layers.py
	$(KLAYOUT_PYTHON) scripts/fill/check_top_layers.py --gds $< --top $(TOP) > $@.part 2>&1; \
	  status=$$?; cat $@.part; test $$status -eq 0
	mv $@.part $@

# HAND-OFF VIEWS
# GDS, LEF, Liberty at each corner, routed netlist, SPEF and SDC. The
# timing models are of the functional mode.
VIEW_CONSTRAINTS := constraints/nene_edch_func.sdc

views: $(VIEWS_DIR)/done

$(STAMPS)/views: private STAMP_WORDS = $(TOOL_VERSIONS)
$(STAMPS)/views: $(FINAL_FILES) $(FILLED_GDS) $(VIEW_SCRIPT) $(VIEW_CONSTRAINTS) $(FLOW_SDC) tools/tools.mk FORCE
	$(refresh_stamp)

$(VIEWS_DIR)/done: $(STAMPS)/views
	$(run_views)
	touch $@

# The LEF and the timing models are committed, and sign-off compares them
# with the ones just built. Netlist, GDS and SPEF stay in the build folder,
# and build-products prints their hashes for the release notes.
COMMITTED_VIEWS ?= views
VIEW_FILES := $(TOP).lef $(TOP)_slow.lib $(TOP)_typ.lib $(TOP)_fast.lib
BUILD_PRODUCTS := $(TOP).v $(TOP).gds $(TOP).spef $(TOP).sdc

.PHONY: views-commit build-products

views-commit: $(VIEWS_DIR)/done
	mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(COMMITTED_VIEWS)/

build-products: $(VIEWS_DIR)/done
	python3 scripts/views/build_products.py --folder $(VIEWS_DIR) --command "make views" $(BUILD_PRODUCTS)

picture: $(PICTURE)

$(PICTURE): $(RESULTS_DIR)/6_final.def $(PICTURE_SCRIPT)
	TECH_LEF=$(TECH_LEF) SC_LEF=$(CELL_LEF) ADDITIONAL_LEFS="$(MACRO_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@.part.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(PICTURE_SCRIPT) > $(BUILD)/picture.log 2>&1; \
	  status=$$?; test $$status -eq 0 && test -s $@.part.png || { tail -5 $(BUILD)/picture.log; exit 1; }
	mv $@.part.png $@

# EQUIVALENCE
# The last netlist of the flow against the RTL
equivalence: $(EQUIV_DIR)/proved

$(STAMPS)/equivalence: private STAMP_WORDS = $(TOOL_VERSIONS)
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

# The design's description, the bench on the RTL, its coverage and its mutants.
# The mutants take most of CI's time and run side by side, so this stage
# gets more jobs than the others, which would leave most cores idle.
FUNCTION_JOBS := 8

function: $(SIGNOFF_DIR)/function.log

$(STAMPS)/function: $(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(CASE_FILES) $(SIGNOFF_FILES) FORCE
	$(refresh_stamp)

$(SIGNOFF_DIR)/function.log: $(STAMPS)/function
	mkdir -p $(SIGNOFF_DIR)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/function -j $(FUNCTION_JOBS) > $@.part 2>&1; \
	  status=$$?; tail -25 $@.part; test $$status -eq 0
	mv $@.part $@

# The own checks on the routed layout, then the whole sign-off run, whose
# planted faults damage the own checks' built inputs in a copy, then the
# hand-off set, which takes the run's parasitics, and the check of its
# constraints. Every part runs, also after a failure, and the last line
# counts them. RECORD=--record writes the run's figures to runs/signoff.csv.
RECORD ?=
SIGNOFF_STAGES := views fourstate-routed scan-routed port-skew reset-timing power gated-flops ir check-liberty check-abutment \
  check-top-layers
HANDOFF_STAGES := handoff check-handoff-sdc

signoff:
	+@passed=0; failed=0; \
	for stage in $(SIGNOFF_STAGES) signoff-run $(HANDOFF_STAGES); do \
	  if $(MAKE) --no-print-directory $$stage; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$stage failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# $(1) configuration, $(2) run folder, $(3) more options
define run_signoff
	mkdir -p $(dir $(2))
	signoff run $(1) -D build=$(BUILD) --out $(2) -j $(SIGNOFF_JOBS) $(3) > $@.part 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR|N/A|OPEN) |^ +(fail|error|note)|^SIGNOFF' $@.part; test $$status -eq 0
	mv $@.part $@
endef

signoff-run: $(SIGNOFF_DIR)/full.log

$(STAMPS)/signoff: $(FINAL_FILES) $(FILLED_GDS) $(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(CASE_FILES) $(FLOW_SDC) $(MODE_SDC) $(SIGNOFF_FILES) FORCE
	$(refresh_stamp)

$(SIGNOFF_DIR)/full.log: $(STAMPS)/signoff
	$(call run_signoff,$(SIGNOFF_CONFIG),$(SIGNOFF_DIR)/full,$(RECORD))

# The kit's density rules are rules of the chip. They run on the same filled
# GDS in a variant of the configuration, whose TopMetal2 row stays open
# because the chip alone draws that layer. The variant keeps its own rows in
# runs/signoff.csv, which RECORD=--record writes as for the block.
.PHONY: signoff-density signoff-release density-run release-run
DENSITY_CONFIG := signoff/nene_edch-density.toml

signoff-density: density-run

density-run: $(SIGNOFF_DIR)/density.log

$(SIGNOFF_DIR)/density.log: $(STAMPS)/signoff $(DENSITY_CONFIG)
	$(call run_signoff,$(DENSITY_CONFIG),$(SIGNOFF_DIR)/density,$(RECORD))

# The release bars: nothing may stand open
signoff-release: release-run

release-run: $(SIGNOFF_DIR)/release.log

$(SIGNOFF_DIR)/release.log: $(STAMPS)/signoff
	$(call run_signoff,$(SIGNOFF_CONFIG),$(SIGNOFF_DIR)/release,--release)

# SIMULATION
bench: $(BENCH_DIR)/done

$(STAMPS)/bench: private STAMP_WORDS = $(TOOL_VERSIONS)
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
# The own checks' benches are read from the folder of the design's bench,
# so that a release with a patched bench checks with its own copies.
CHECK_BENCH_DIR := $(patsubst %/,%,$(dir $(firstword $(BENCH_FILES))))
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_TRACE = python3 scripts/scan/trace_chains.py --top $(TOP) $(addprefix --liberty ,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)) \
  --clock core_clk:0-7 --clock ring_clk:8

include tools/fourstate.mk
include tools/scan.mk

.PHONY: fourstate fourstate-placed fourstate-routed scan scan-routed signoff-run

fourstate: $(SYNTH_DIR)/$(TOP).v
	$(call run_fourstate,$(FOURSTATE_DIR)/rtl,$(RTL_FILES))
	$(run_fourstate_mutants)
	$(call run_fourstate,$(FOURSTATE_DIR)/netlist,$(SYNTH_DIR)/$(TOP).v)

# The stitched netlist drives scan_out from the last flop of each chain
fourstate-placed: $(PLACED_NETLIST)
	$(call run_fourstate,$(FOURSTATE_DIR)/placed,$(PLACED_NETLIST))

fourstate-routed: $(RESULTS_DIR)/6_final.v
	$(call run_fourstate,$(FOURSTATE_DIR)/routed,$(RESULTS_DIR)/6_final.v)

scan: $(SCAN_NETLIST)
	$(call run_scan,$(SCAN_DIR)/chains,$(SCAN_NETLIST))
	$(call run_scan_broken,$(SCAN_DIR)/broken,$(SCAN_NETLIST),$(SCAN_DIR)/chains)

# The checks are called here and not through a second make, which would not
# inherit -o and could rebuild the routed netlist over a planted fault.
SCAN_ROUTED_DIR := $(BUILD)/scan_routed

scan-routed: $(RESULTS_DIR)/6_final.v
	$(call run_scan,$(SCAN_ROUTED_DIR)/chains,$<)
	$(call run_scan_broken,$(SCAN_ROUTED_DIR)/broken,$<,$(SCAN_ROUTED_DIR)/chains)

# POWER
# Standard-cell power at the typical corner on the bench's three workloads,
# their ratios and the share of gated registers. The netlist is the routed
# one with its extracted parasitics and propagated clocks once the final
# layout exists, else the placed one, or the synthesized one on request.
POWER_WORKLOADS := sustained idle partial
POWER_CASES ?= tests/cases
POWER_STAGE ?= $(if $(wildcard $(RESULTS_DIR)/6_final.spef),final,place)
ifeq ($(POWER_STAGE),synth)
POWER_NETLIST := $(SYNTH_DIR)/$(TOP).v
POWER_DEF :=
POWER_SPEF :=
else ifeq ($(POWER_STAGE),final)
POWER_NETLIST := $(RESULTS_DIR)/6_final.v
POWER_DEF := $(RESULTS_DIR)/6_final.def
POWER_SPEF := $(RESULTS_DIR)/6_final.spef
else ifeq ($(POWER_STAGE),place)
POWER_NETLIST := $(PLACED_NETLIST)
POWER_DEF := $(PLACED_DEF)
POWER_SPEF :=
else
$(error POWER_STAGE is synth, place or final, not $(POWER_STAGE))
endif
POWER_DIR := $(BUILD)/power/$(POWER_STAGE)

# Registers and memories without reset start from random values, and every
# workload runs once for each start seed. The first seed's files keep the
# stage folder's names, and the second seed's lie in its own subfolder.
POWER_START_SEEDS := 1 2
POWER_SECOND_DIR := $(POWER_DIR)/seed2
POWER_FOLDERS := $(POWER_DIR) $(POWER_SECOND_DIR)

POWER_SAIFS := $(foreach folder,$(POWER_FOLDERS),$(foreach workload,$(POWER_WORKLOADS),$(folder)/$(workload).saif))
POWER_REPORT_INPUTS := $(POWER_DEF) $(POWER_SPEF) scripts/power/power.tcl $(FLOW_SDC) $(MODE_SDC)

.PHONY: power gated-flops
.SECONDARY: $(POWER_SAIFS)

power: $(POWER_DIR)/ratios.log $(POWER_DIR)/gated_flops.log

$(STAMPS)/power_activity_$(POWER_STAGE): private STAMP_WORDS = $(TOOL_VERSIONS) $(POWER_NETLIST) $(POWER_START_SEEDS)
$(STAMPS)/power_activity_$(POWER_STAGE): $(POWER_NETLIST) $(BENCH_FILES) $(RTL_FILES) \
  $(foreach workload,$(POWER_WORKLOADS),$(wildcard $(POWER_CASES)/$(workload)/*.hex)) \
  scripts/power/activity_window.py tools/tools.mk FORCE
	$(refresh_stamp)

$(POWER_SAIFS) &: $(STAMPS)/power_activity_$(POWER_STAGE)
	$(run_power_activity)

# One timing session for each report, the three workloads of a seed side by
# side. Each seed's reports are a group of their own, so that the first
# seed's reports never need the second seed's activity files.
# $(1) folder of the activity files and reports
define run_power_reports
	pids=""; \
	for workload in $(POWER_WORKLOADS); do \
	  WORKLOAD=$$workload REPORT_PREFIX=$(1)/$$workload TOP=$(TOP) NETLIST=$(POWER_NETLIST) DEF=$(POWER_DEF) SPEF=$(POWER_SPEF) \
	    LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" LIB_FILES="$(CELL_LIB_TYP) $(MACRO_LIBS_TYP)" \
	    SDC=constraints/nene_edch_func.sdc RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	    SAIF=$(1)/$$workload.saif SCOPE=$(BENCH_TOP)/dut \
	    openroad -no_init -no_splash -exit scripts/power/power.tcl > $(1)/$$workload.power.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for workload in $(POWER_WORKLOADS); do tail -3 $(1)/$$workload.power.log; done; \
	test $$failed -eq 0
endef

$(addprefix $(POWER_DIR)/,$(POWER_WORKLOADS:=.power.rpt)) &: $(addprefix $(POWER_DIR)/,$(POWER_WORKLOADS:=.saif)) \
  $(POWER_REPORT_INPUTS)
	$(call run_power_reports,$(POWER_DIR))

$(addprefix $(POWER_SECOND_DIR)/,$(POWER_WORKLOADS:=.power.rpt)) &: $(addprefix $(POWER_SECOND_DIR)/,$(POWER_WORKLOADS:=.saif)) \
  $(POWER_REPORT_INPUTS)
	$(call run_power_reports,$(POWER_SECOND_DIR))

$(POWER_DIR)/ratios.log: $(foreach folder,$(POWER_FOLDERS),$(foreach workload,$(POWER_WORKLOADS),$(folder)/$(workload).power.rpt)) \
  scripts/power/power_ratios.py
	python3 scripts/power/power_ratios.py --reports $(POWER_FOLDERS) > $@.part 2>&1; \
	  status=$$?; cat $@.part; test $$status -eq 0
	mv $@.part $@

gated-flops: $(POWER_DIR)/gated_flops.log

$(POWER_DIR)/gated_flops.log: $(POWER_NETLIST) $(CELL_LIB_TYP) scripts/power/gated_flops.py
	mkdir -p $(POWER_DIR)
	python3 scripts/power/gated_flops.py --netlist $(POWER_NETLIST) --liberty $(CELL_LIB_TYP) > $@.part 2>&1; \
	  status=$$?; cat $@.part; test $$status -eq 0
	mv $@.part $@

# CLOCK TREE REPORT
# Insertion delay and skew of each clock at the register and SRAM clock pins,
# in both modes, on the routed layout with its extracted parasitics, one
# session for each corner, joined into one table.
CLOCK_DIR := $(BUILD)/clock
CLOCK_MODES := func constraints/nene_edch_func.sdc shift constraints/nene_edch_shift.sdc
CLOCK_INPUTS := $(MODE_SDC) $(FLOW_SDC) scripts/clock/tree_report.tcl

.PHONY: clock-report

clock-report: $(CLOCK_DIR)/tree.rst

$(CLOCK_DIR)/slow.rows $(CLOCK_DIR)/fast.rows: $(CLOCK_DIR)/%.rows: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.spef $(CLOCK_INPUTS)
	mkdir -p $(CLOCK_DIR)
	rm -f $@
	CORNER=$* LEF_FILES="$(SKEW_LEFS)" LIB_FILES="$(SKEW_LIBS_$*)" DEF=$< SPEF=$(RESULTS_DIR)/6_final.spef \
	  MODES="$(CLOCK_MODES)" CLOCKS="core_clk ring_clk" OUT_DIR=$(CLOCK_DIR) \
	  openroad -no_init -no_splash -exit scripts/clock/tree_report.tcl > $(CLOCK_DIR)/$*.log 2>&1; \
	  status=$$?; grep -E '^(core_clk|ring_clk|hold|FAIL)' $(CLOCK_DIR)/$*.log; test $$status -eq 0

$(CLOCK_DIR)/tree.rst: $(CLOCK_DIR)/slow.rows $(CLOCK_DIR)/fast.rows scripts/clock/tree_table.py
	python3 scripts/clock/tree_table.py --rows slow=$(CLOCK_DIR)/slow.rows fast=$(CLOCK_DIR)/fast.rows \
	  --layout "the routed layout" > $@.part; \
	  status=$$?; cat $@.part; test $$status -eq 0
	mv $@.part $@

# PORT-REGISTER SKEW
# Clock arrival of every register and clock gate on a port path against the
# mean of its clock, at the slow and the fast corner, on the routed layout
# with its extracted parasitics, and that layout's utilization. A copy of the
# layout whose edpcch_valid register is clocked through two delay cells must fail.
SKEW_DIR := $(BUILD)/skew
SKEW_GROUPS := smp_* ring_in_* ring_out_* sb_* edpcch_* cs_in_* cs_out_* scan_in* scan_out* scan_en scan_mode
SKEW_LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
SKEW_LIBS_slow := $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
SKEW_LIBS_fast := $(CELL_LIB_FAST) $(MACRO_LIBS_FAST)
SKEW_DETOUR_PORT := edpcch_valid
SKEW_INPUTS := constraints/nene_edch_func.sdc $(FLOW_SDC) scripts/skew/port_skew.tcl

.PHONY: port-skew port-skew-detour

port-skew: port-skew-detour $(SKEW_DIR)/slow.log $(SKEW_DIR)/fast.log

$(SKEW_DIR)/slow.log $(SKEW_DIR)/fast.log: $(SKEW_DIR)/%.log: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.spef $(SKEW_INPUTS)
	mkdir -p $(SKEW_DIR)
	CORNER=$* LEF_FILES="$(SKEW_LEFS)" LIB_FILES="$(SKEW_LIBS_$*)" DEF=$< SPEF=$(RESULTS_DIR)/6_final.spef \
	  SDC=constraints/nene_edch_func.sdc OUT_DIR=$(SKEW_DIR) PORT_GROUPS="$(SKEW_GROUPS)" \
	  openroad -no_init -no_splash -exit scripts/skew/port_skew.tcl > $@.part 2>&1; \
	  status=$$?; sed -n '/^Port-register skew/,$$p' $@.part; test $$status -eq 0
	mv $@.part $@

port-skew-detour: $(SKEW_DIR)/detour/slow.log

$(SKEW_DIR)/detour/layout.def: $(RESULTS_DIR)/6_final.def scripts/skew/detour.tcl
	mkdir -p $(@D)
	LEF_FILES="$(SKEW_LEFS)" LIB_FILES="$(SKEW_LIBS_slow)" DEF=$< PORT=$(SKEW_DETOUR_PORT) OUT_DEF=$@.part \
	  openroad -no_init -no_splash -exit scripts/skew/detour.tcl > $(@D)/detour.log 2>&1; \
	  status=$$?; grep '^detour:' $(@D)/detour.log; test $$status -eq 0
	mv $@.part $@

# The detoured copy has no extracted parasitics and is timed on placement
# estimates. It passes only when the check fails on that one register.
$(SKEW_DIR)/detour/slow.log: $(SKEW_DIR)/detour/layout.def $(SKEW_INPUTS)
	CORNER=slow LEF_FILES="$(SKEW_LEFS)" LIB_FILES="$(SKEW_LIBS_slow)" DEF=$< SPEF= RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	  SDC=constraints/nene_edch_func.sdc OUT_DIR=$(@D) PORT_GROUPS="$(SKEW_GROUPS)" \
	  openroad -no_init -no_splash -exit scripts/skew/port_skew.tcl > $@.part 2>&1; \
	  status=$$?; grep '^FAIL $(SKEW_DETOUR_PORT):' $@.part; test $$status -eq 1 && grep -q '^FAIL $(SKEW_DETOUR_PORT):' $@.part
	mv $@.part $@

# RESET ASSERTION TIMING
# The core reset's assertion timed through the flops' clear arcs, at the slow
# and the fast corner, on the routed layout with its extracted parasitics.
RESET_DIR := $(BUILD)/reset
RESET_FLOP := u_core_reset.reset_n*
RESET_INPUTS := constraints/nene_edch_func.sdc $(FLOW_SDC) scripts/reset/reset_timing.tcl

.PHONY: reset-timing

reset-timing: $(RESET_DIR)/slow.log $(RESET_DIR)/fast.log

$(RESET_DIR)/slow.log $(RESET_DIR)/fast.log: $(RESET_DIR)/%.log: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.spef $(RESET_INPUTS)
	mkdir -p $(RESET_DIR)
	CORNER=$* LEF_FILES="$(SKEW_LEFS)" LIB_FILES="$(SKEW_LIBS_$*)" DEF=$< SPEF=$(RESULTS_DIR)/6_final.spef \
	  SDC=constraints/nene_edch_func.sdc RESET_FLOP='$(RESET_FLOP)' \
	  openroad -no_init -no_splash -exit scripts/reset/reset_timing.tcl > $@.part 2>&1; \
	  status=$$?; grep -E '^(setup|hold): worst|^reset timing' $@.part; test $$status -eq 0
	mv $@.part $@

# REFERENCE MODEL
# The model's own self-check, and the case generator, which must write exactly
# the committed cases
MODEL_CHECK_DIR := $(BUILD)/model_check
PYTHON ?= python3

.PHONY: model-check cases-check

model-check:
	$(PYTHON) model/test_model.py

cases-check:
	rm -rf $(MODEL_CHECK_DIR)/cases
	mkdir -p $(MODEL_CHECK_DIR)/cases
	$(PYTHON) model/gen_cases.py --output $(MODEL_CHECK_DIR)/cases > $(MODEL_CHECK_DIR)/cases.log 2>&1; \
	  status=$$?; cat $(MODEL_CHECK_DIR)/cases.log; test $$status -eq 0
	diff -rq tests/cases $(MODEL_CHECK_DIR)/cases

# TIMING MODELS AGAINST THE LAYOUT
# Setup and hold at every input and clock-to-output at every output of
# each committed timing model, against a timing run of the routed layout
# with its extracted parasitics at that corner. A copy of the slow model
# whose setup at one input is 50 ps longer must fail.
LIBERTY_DIR := $(BUILD)/liberty
LIBERTY_MODELS ?= $(COMMITTED_VIEWS)
LIBERTY_CORNERS := slow typ fast
LIBERTY_GROUPS := smp_* ring_in_* ring_out_* sb_* edpcch_* cs_in_* cs_out_* scan_in* scan_out* core_rst_n ring_rst_n
LIBERTY_LOAD_PF := 0.020
LIBERTY_TOLERANCE := --tolerance-ps 10 --tolerance-pct 1
LIBERTY_EDITED_PORT := cs_in_valid
LIBERTY_LIBS_slow := $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)
LIBERTY_LIBS_typ := $(CELL_LIB_TYP) $(MACRO_LIBS_TYP)
LIBERTY_LIBS_fast := $(CELL_LIB_FAST) $(MACRO_LIBS_FAST)
LIBERTY_COMPARE = python3 scripts/views/check_liberty.py --groups '$(LIBERTY_GROUPS)' --load-pf $(LIBERTY_LOAD_PF) $(LIBERTY_TOLERANCE)

.PHONY: check-liberty check-liberty-edited

check-liberty: check-liberty-edited $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_DIR)/$(corner).log)

$(LIBERTY_DIR)/%.txt: $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.spef $(VIEW_CONSTRAINTS) $(FLOW_SDC) scripts/views/port_timing.tcl
	mkdir -p $(LIBERTY_DIR)
	CORNER=$* LEF_FILES="$(SKEW_LEFS)" LIB_FILES="$(LIBERTY_LIBS_$*)" DEF=$< SPEF=$(RESULTS_DIR)/6_final.spef \
	  SDC=$(VIEW_CONSTRAINTS) OUT_DIR=$(LIBERTY_DIR) LOAD_PF=$(LIBERTY_LOAD_PF) \
	  openroad -no_init -no_splash -exit scripts/views/port_timing.tcl > $(LIBERTY_DIR)/$*.timing.log 2>&1; \
	  status=$$?; grep '^port timing' $(LIBERTY_DIR)/$*.timing.log; test $$status -eq 0 || { tail -5 $(LIBERTY_DIR)/$*.timing.log; exit 1; }
	test -s $@

$(LIBERTY_DIR)/%.log: $(LIBERTY_DIR)/%.txt $(LIBERTY_MODELS)/$(TOP)_%.lib scripts/views/check_liberty.py
	$(LIBERTY_COMPARE) --liberty $(LIBERTY_MODELS)/$(TOP)_$*.lib --timing $< > $@.part 2>&1; \
	  status=$$?; grep -v '^FAIL .*: ' $@.part; grep -c '^FAIL .*: ' $@.part | sed 's/^/failed ports: /'; test $$status -eq 0
	mv $@.part $@

check-liberty-edited: $(LIBERTY_DIR)/edited/slow.log

$(LIBERTY_DIR)/edited/slow.log: $(LIBERTY_DIR)/slow.txt $(LIBERTY_MODELS)/$(TOP)_slow.lib scripts/views/check_liberty.py scripts/views/edit_liberty.py
	mkdir -p $(@D)
	python3 scripts/views/edit_liberty.py $(LIBERTY_MODELS)/$(TOP)_slow.lib $(@D)/$(TOP)_slow.lib \
	  --pin $(LIBERTY_EDITED_PORT) --timing-type setup_rising --add-ns 0.05
	$(LIBERTY_COMPARE) --liberty $(@D)/$(TOP)_slow.lib --timing $< > $@.part 2>&1; \
	  status=$$?; grep '^FAIL $(LIBERTY_EDITED_PORT):' $@.part; \
	  test $$status -eq 1 && grep -q '^FAIL $(LIBERTY_EDITED_PORT): setup' $@.part
	mv $@.part $@

# ABUTMENT
# Copies abut west to east, so every chip-sum output must face its input
# at the same height, layer and width, in the committed abstract and in
# the routed layout. A copy of the abstract with one output moved up by a
# track must fail.
ABUT_DIR := $(BUILD)/abutment
ABUT_MOVED_PIN := cs_out_data[48]

.PHONY: check-abutment check-abutment-moved

check-abutment: check-abutment-moved $(COMMITTED_VIEWS)/$(TOP).lef $(RESULTS_DIR)/6_final.def
	python3 scripts/abut/check_abutment.py --lef $(COMMITTED_VIEWS)/$(TOP).lef
	python3 scripts/abut/check_abutment.py --def $(RESULTS_DIR)/6_final.def

check-abutment-moved: $(COMMITTED_VIEWS)/$(TOP).lef scripts/abut/check_abutment.py scripts/abut/move_pin.py
	mkdir -p $(ABUT_DIR)
	python3 scripts/abut/move_pin.py $< $(ABUT_DIR)/moved.lef --pin '$(ABUT_MOVED_PIN)' --up-um 0.42
	python3 scripts/abut/check_abutment.py --lef $(ABUT_DIR)/moved.lef > $(ABUT_DIR)/moved.log; \
	  status=$$?; grep '^FAIL' $(ABUT_DIR)/moved.log; \
	  test $$status -eq 1 && grep -qF 'FAIL $(subst out,in,$(ABUT_MOVED_PIN)) spans' $(ABUT_DIR)/moved.log

# HAND-OFF SET
# Everything that chip integration takes, from one build, in one folder
# with the sha256 of each file. The parasitics are the flow's extraction,
# which the own checks and the power figures use, and the whole sign-off
# run's parasitics at each of its timing corners, so make signoff comes
# first. The power reports and activity files are those of the first seed.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift

.PHONY: handoff

handoff: $(HANDOFF_DIR)/MANIFEST.sha256

$(HANDOFF_DIR)/MANIFEST.sha256: $(VIEWS_DIR)/done $(FILLED_GDS) $(FINAL_FILES) $(MODE_SDC) $(FLOW_SDC) scripts/handoff/mode_sdc.tcl \
  $(foreach workload,$(POWER_WORKLOADS),$(BUILD)/power/final/$(workload).power.rpt $(BUILD)/power/final/$(workload).saif)
	@for corner in $(HANDOFF_CORNERS); do test -s $(SIGNOFF_DIR)/full/parasitics/$$corner.spef || \
	  { echo "handoff: no sign-off parasitics at $$corner: make signoff-run first"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/layout $(HANDOFF_DIR)/timing $(HANDOFF_DIR)/parasitics $(HANDOFF_DIR)/constraints $(HANDOFF_DIR)/power
	cp $(FILLED_GDS) $(VIEWS_DIR)/$(TOP).lef $(RESULTS_DIR)/6_final.def $(HANDOFF_DIR)/layout/
	cp $(RESULTS_DIR)/6_final.v $(HANDOFF_DIR)/layout/$(TOP).v
	mv $(HANDOFF_DIR)/layout/6_final.def $(HANDOFF_DIR)/layout/$(TOP).def
	cp $(addprefix $(VIEWS_DIR)/$(TOP)_,slow.lib typ.lib fast.lib) $(HANDOFF_DIR)/timing/
	cp $(RESULTS_DIR)/6_final.spef $(HANDOFF_DIR)/parasitics/$(TOP)_flow.spef
	for corner in $(HANDOFF_CORNERS); do cp $(SIGNOFF_DIR)/full/parasitics/$$corner.spef $(HANDOFF_DIR)/parasitics/$(TOP)_$$corner.spef; done
	for mode in $(HANDOFF_MODES); do \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" LIB_FILES="$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)" DEF=$(RESULTS_DIR)/6_final.def \
	  SPEF=$(SIGNOFF_DIR)/full/parasitics/slow_1p08V_125C.spef \
	  MODE_SDC=constraints/$(TOP)_$$mode.sdc OUT_SDC=$(HANDOFF_DIR)/constraints/$(TOP)_$$mode.sdc \
	  openroad -no_init -no_splash -exit scripts/handoff/mode_sdc.tcl > $(HANDOFF_DIR)/constraints/$$mode.log 2>&1; \
	  status=$$?; tail -1 $(HANDOFF_DIR)/constraints/$$mode.log; test $$status -eq 0 && test -s $(HANDOFF_DIR)/constraints/$(TOP)_$$mode.sdc || exit 1; \
	  rm $(HANDOFF_DIR)/constraints/$$mode.log; \
	done
	cp $(foreach workload,$(POWER_WORKLOADS),$(BUILD)/power/final/$(workload).power.rpt $(BUILD)/power/final/$(workload).saif) $(HANDOFF_DIR)/power/
	git rev-parse HEAD > $(HANDOFF_DIR)/commit
	git status --porcelain --untracked-files=no | grep -q . && echo "with uncommitted changes" >> $(HANDOFF_DIR)/commit || true
	cd $(HANDOFF_DIR) && find . -type f ! -name 'MANIFEST.sha256*' | sort | sed 's|^\./||' | xargs sha256sum > MANIFEST.sha256.part
	mv $(HANDOFF_DIR)/MANIFEST.sha256.part $@
	@echo "handoff: $$(wc -l < $@) files in $(HANDOFF_DIR)"

# HAND-OFF CONSTRAINTS
# Each written mode SDC must propagate both clocks and count every port
# budget of core_clk and ring_clk from a reference pin, as sign-off times
# the routed layout. A copy of the functional SDC without its
# set_propagated_clock lines and with one output budget from the clock edge
# must fail on both.
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/constraints/$(TOP)_$(mode).sdc)
HANDOFF_SDC_CHECK := python3 scripts/handoff/check_sdc.py --clock core_clk --clock ring_clk
HANDOFF_EDITED_PORT := edpcch_valid

.PHONY: check-handoff-sdc check-handoff-sdc-edited

check-handoff-sdc: check-handoff-sdc-edited $(HANDOFF_CHECK_DIR)/sdc.log

$(HANDOFF_CHECK_DIR)/sdc.log: $(HANDOFF_DIR)/MANIFEST.sha256 scripts/handoff/check_sdc.py
	mkdir -p $(@D)
	$(HANDOFF_SDC_CHECK) $(HANDOFF_SDCS) > $@.part 2>&1; \
	  status=$$?; grep -v '^FAIL .*:[0-9]*: ' $@.part; grep -m 4 '^FAIL .*:[0-9]*: ' $@.part; \
	  grep -c '^FAIL .*:[0-9]*: ' $@.part | sed 's/^/budgets without a reference pin: /'; test $$status -eq 0
	mv $@.part $@

check-handoff-sdc-edited: $(HANDOFF_CHECK_DIR)/edited.log

$(HANDOFF_CHECK_DIR)/edited.log: $(HANDOFF_DIR)/MANIFEST.sha256 scripts/handoff/check_sdc.py
	mkdir -p $(@D)
	sed -e '/^set_propagated_clock /d' -e '/get_ports {$(HANDOFF_EDITED_PORT)}/s/ -reference_pin \[get_pins {[^}]*}\]//' \
	  $(HANDOFF_DIR)/constraints/$(TOP)_func.sdc > $(@D)/$(TOP)_func.sdc
	$(HANDOFF_SDC_CHECK) $(@D)/$(TOP)_func.sdc > $@.part 2>&1; \
	  status=$$?; grep '^FAIL\|^HANDOFF' $@.part; \
	  test $$status -eq 1 && grep -q '^FAIL .*: core_clk is not propagated' $@.part && \
	  grep -q '^FAIL .*: set_output_delay \[get_ports {$(HANDOFF_EDITED_PORT)}\] counts from the edge of core_clk' $@.part
	mv $@.part $@

# INTEGRATION TABLES
# Pins, scan chains and power of the final layout, written into the
# integration notes' folder. The power reports are made first where they
# are missing or older than the layout.
TABLES_DIR := doc/tables
TABLES_BUILD := $(BUILD)/tables
TABLES := $(addprefix $(TABLES_DIR)/,pins.rst scan_chains.rst power.rst)

.PHONY: tables

tables: $(TABLES)

$(TABLES_DIR)/pins.rst: $(RESULTS_DIR)/6_final.def $(VIEW_CONSTRAINTS) $(FLOW_SDC) scripts/tables/pin_table.py \
  scripts/tables/budgets.tcl scripts/tables/rst.py scripts/abut/check_abutment.py
	mkdir -p $(@D)
	python3 scripts/tables/pin_table.py --def $< --sdc $(VIEW_CONSTRAINTS) --output $@ \
	  --generator "make tables (scripts/tables/pin_table.py)"

$(TABLES_BUILD)/chains.txt: $(RESULTS_DIR)/6_final.v scripts/scan/trace_chains.py
	mkdir -p $(@D)
	$(SCAN_TRACE) --netlist $< --report $@ --chains $(@D)/chains.hex

$(TABLES_DIR)/scan_chains.rst: $(TABLES_BUILD)/chains.txt constraints/nene_edch_shift.sdc $(FLOW_SDC) \
  scripts/tables/scan_table.py scripts/tables/budgets.tcl scripts/tables/rst.py
	mkdir -p $(@D)
	python3 scripts/tables/scan_table.py --chains $< --sdc constraints/nene_edch_shift.sdc --output $@ \
	  --generator "make tables (scripts/tables/scan_table.py)"

TABLES_POWER_FOLDERS := $(BUILD)/power/final $(BUILD)/power/final/seed2

$(TABLES_DIR)/power.rst: $(RESULTS_DIR)/6_final.spef scripts/tables/power_table.py scripts/tables/rst.py
	$(MAKE) --no-print-directory POWER_STAGE=final \
	  $(foreach folder,$(TABLES_POWER_FOLDERS),$(foreach workload,$(POWER_WORKLOADS),$(folder)/$(workload).power.rpt))
	mkdir -p $(@D)
	python3 scripts/tables/power_table.py --reports $(TABLES_POWER_FOLDERS) --seeds $(POWER_START_SEEDS) --output $@ \
	  --generator "make tables (scripts/tables/power_table.py)"

# IR DROP UNDER THE CHIP'S STRAPS
# Static drop of each rail at sustained power and the typical corner, fed
# only where the chip's TopMetal2 straps cross the block's TopMetal1 stripes,
# with the block at four heights under the straps. A pitch wider than the
# block leaves a rail without a feed at some height, and that run must fail.
IR_DIR := $(BUILD)/ir
IR_SUPPLY_V := 1.20
IR_LIMIT_PCT := 3
IR_STRAP_PITCH := 2000
IR_STRAP_WIDTH := 10
IR_WIDE_PITCH := 2400
IR_PHASES := 0 0.25 0.5 0.75
IR_SAIF := $(BUILD)/power/final/sustained.saif
IR_INPUTS := $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.spef $(IR_SAIF) \
  scripts/ir/ir.tcl scripts/power/power.tcl constraints/nene_edch_func.sdc

.PHONY: ir ir-wide

ir: ir-wide $(IR_DIR)/straps/ir.log

ir-wide: $(IR_DIR)/wide/ir.log

# The activity of the routed netlist, also before the final layout exists
ifneq ($(POWER_STAGE),final)
$(IR_SAIF): $(RESULTS_DIR)/6_final.spef
	$(MAKE) --no-print-directory POWER_STAGE=final $@
endif

# $(1) strap pitch in um
define run_ir
	mkdir -p $(@D)
	OUT_DIR=$(@D) SUPPLY_V=$(IR_SUPPLY_V) LIMIT_PCT=$(IR_LIMIT_PCT) STRAP_PITCH=$(1) \
	  STRAP_WIDTH=$(IR_STRAP_WIDTH) STRAP_PHASES="$(IR_PHASES)" POWER_SCRIPT=scripts/power/power.tcl \
	  WORKLOAD=sustained REPORT_PREFIX=$(@D)/sustained TOP=$(TOP) NETLIST=$(RESULTS_DIR)/6_final.v \
	  DEF=$(RESULTS_DIR)/6_final.def SPEF=$(RESULTS_DIR)/6_final.spef \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" LIB_FILES="$(CELL_LIB_TYP) $(MACRO_LIBS_TYP)" \
	  SDC=constraints/nene_edch_func.sdc RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl SAIF=$(IR_SAIF) SCOPE=$(BENCH_TOP)/dut \
	  openroad -no_init -no_splash -exit scripts/ir/ir.tcl > $@.part 2>&1
endef

$(IR_DIR)/straps/ir.log: $(IR_INPUTS)
	$(call run_ir,$(IR_STRAP_PITCH)); \
	  status=$$?; grep -E '^(ir:|FAIL|IR )' $@.part; test $$status -eq 0
	mv $@.part $@

# Passes only when the check fails, and for want of a feed
$(IR_DIR)/wide/ir.log: $(IR_INPUTS)
	$(call run_ir,$(IR_WIDE_PITCH)); \
	  status=$$?; grep -E '^(FAIL|IR )' $@.part; test $$status -eq 1 && grep -q 'has no feed' $@.part
	mv $@.part $@

# PROTOCOL MODELS
# Run by hand, outside CI
model:
	model/murphi/run_models.sh $(BUILD)/model

# CI
# Every stage runs, also after a failure, and the last line counts them
CI_STAGES := model-check cases-check configs function fourstate place check-placed equivalence early check-floorplan scan

# The configuration and its density variant are read
.PHONY: configs

configs:
	for config in $(SIGNOFF_CONFIG) $(DENSITY_CONFIG); do signoff validate $$config || exit 1; done

ci:
	@passed=0; failed=0; \
	for stage in $(CI_STAGES); do \
	  if $(MAKE) --no-print-directory $$stage; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$stage failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
