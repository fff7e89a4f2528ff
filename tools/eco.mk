# METAL-ONLY ECO OF RELEASE 1.1
# Kept apart from tools.mk, which every layout stage of release 1.0 hashes
# into its stamp, so that the ECO's recipes can change without a rebuild of
# release 1.0. The flow's run target loads release 1.0's final database,
# copied into the ECO's work folder, with the flow's settings. The flow's own
# final report and GDS merge then write the final set from the ECO's
# database. The run's log is piped, so the verdict is read from the script's
# last line.
# $(1) work folder, $(2) change file, $(3) stage folder
define start_eco_metal
	rm -rf $(1) $(3)
	mkdir -p $(1)/results/ihp-sg13g2/$(TOP)/base $(3)
	cp $(RESULTS_DIR)/6_final.odb $(1)/results/ihp-sg13g2/$(TOP)/base/release.odb
	cp $(RESULTS_DIR)/6_final.sdc $(1)/results/ihp-sg13g2/$(TOP)/base/release.sdc
	python3 scripts/eco/layer_nets.py --def $(RESULTS_DIR)/6_final.def --above $(ECO1_TOP_LAYER) > $(3)/high_nets.txt
	$(LAYOUT_MAKE) WORK_HOME=$(abspath $(1)) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=eco ECO_START=release \
	  ECO_CHANGES=$(abspath $(2)) ECO_DIR=$(abspath $(3)) ECO_TOP_LAYER=$(ECO1_TOP_LAYER) ECO_WIRES=$(ECO1_WIRES) ECO_HIGH_NETS=$(abspath $(3))/high_nets.txt \
	  ECO_ROUTING_TCL=$(abspath tools/eco_routing.tcl) ECO_WIRING_TCL=$(abspath tools/eco_wiring.tcl) > $(3)/eco.log 2>&1; \
	  grep '^ECO' $(3)/eco.log
endef

define run_eco1_layout
	$(call start_eco_metal,$(ECO1_LAYOUT_DIR),$(ECO1_CHANGES),$(ECO1_STAGE_DIR)); grep -q '^ECO: PASS' $(ECO1_STAGE_DIR)/eco.log
	cp $(ECO1_RESULTS)/release.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(ECO1_RESULTS)/release.sdc $(ECO1_RESULTS)/6_final.sdc
	rm $(ECO1_RESULTS)/release.odb
	$(ECO1_LAYOUT_MAKE) do-6_report do-gds > $(ECO1_STAGE_DIR)/finish.log 2>&1 || { tail -40 $(ECO1_STAGE_DIR)/finish.log; exit 1; }
endef

# Passes only when the stage stops on each of the bad lines
# $(1) folder, $(2) change file
define run_eco_bad
	$(call start_eco_metal,$(1)/layout,$(2),$(1)/stage); \
	  grep -q '^ECO: FAIL' $(1)/stage/eco.log && grep -q 'unread change' $(1)/stage/eco.log && \
	  grep -q 'has no pin' $(1)/stage/eco.log && grep -q 'has 2 drivers' $(1)/stage/eco.log && \
	  ! grep -q '^ECO: PASS' $(1)/stage/eco.log
	rm -rf $(1)/layout
	cp $(1)/stage/eco.log $(1)/eco.log
endef
