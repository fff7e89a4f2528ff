# DESIGN
export DESIGN_NAME = nene_edch
export PLATFORM = ihp-sg13g2

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_SCRIPTS)/..)

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/nene_edch.sdc
export OR_SEED ?= 1

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_2048x64_c2_bm_bist \
               RM_IHPSG13_2P_256x16_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# CORNERS
export CORNERS = slow fast

# FLOORPLAN
# The outline is fixed since RTL freeze. floorplan.tcl derived it from the
# frozen netlist (577,103 um2 of cells, 3,057,811 um2 of macros) at this
# utilization and 1.5:1, and derives it again if the two areas are unset.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.6667
export DIE_AREA = 0 0 3197.76 2139.48
export CORE_AREA = 10.08 11.34 3187.68 2128.14
export CORE_MARGIN = 10
export MACRO_CHANNEL_MIN = 80
export MACRO_BLOCKAGE_HALO = 6
export MACRO_PIN_HALO = 12
# The macro placer would add 40 um soft keep-outs around the placed macros,
# which push the SRAM capture registers off the pin edge.
export MACRO_PLACE_HALO = 0 0
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/capture.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# SPARES
# About 1% of the logic cells, created after the grid and legalized with
# the rest of the design.
export POST_PDN_TCL = $(FLOW_SCRIPTS)/spares.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl

# CLOCK TREE
# The cells' fanout limit of 8 binds the tree's leaves too, and the SRAM
# inputs (hold up to 1.05 ns at the slow corner) need a hold margin.
# No buffer distance is set: the tree builder spaces its own repeaters,
# and a 150 um spacing doubled the depth of the core_clk tree.
# The sixteenfold buffer is left out: the builder used it on short
# branches, where it cost 0.13 mW of the idle figure.
# Repair waits for the hook after the tree, which reads the constraints
# again so that port budgets follow the built tree.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export HOLD_SLACK_MARGIN = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC_FILE = $(SDC_FILE)
# The front-end gate is open whenever a finger is assigned. Its finger gates,
# and its unit gates whose registers lie beyond the reach (in um), stand
# beside it and cut their branch of its trunk. The reach keeps the control
# cluster, which the gate's own registers tie to the trunk anyway, on the
# shared branch.
export CLOCK_TRUNK_GATES = u_front.u_front_gate.u_cell
export CLOCK_TRUNK_REACH = 600
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_gates.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/tree_repair.tcl

# ROUTING
# Limits and hold are repaired once more on the routed wires, with margins
# for sign-off's corners, which take 1.12 and 0.88 times the capacitance
# of the flow's extraction rules: 20% of the slew and capacitance limits,
# and 0.05 ns of hold.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
export ROUTED_LIMIT_MARGIN = 20
export ROUTED_HOLD_MARGIN = 0.05

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FILLCELL_TCL = $(FLOW_SCRIPTS)/fill_windows.tcl
