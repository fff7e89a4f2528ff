# FOUR-STATE RESET CHECK
# The simulator starts every register, latch and memory unknown. The kit's
# cell and SRAM models are read from the PDK with their specify blocks off,
# since they hold only zero delays and the check is about values.
FOURSTATE_OPTIONS := -D FUNCTIONAL --timescale 1ns/1ps -nospecify --threads $(THREADS) --seed 1

# $(1) run folder, $(2) design files
define run_fourstate
	rm -rf $(1)
	mkdir -p $(1)
	@printf '%s\n' $(CHECK_BENCH_DIR)/fourstate_tb.sv $(2) $(CELL_MODELS) > $(1)/files.f
	@$(SIMULATOR) sim -f $(1)/files.f --top fourstate_tb $(FOURSTATE_OPTIONS) > $(1)/run.log 2>&1; \
	  status=$$?; echo "$(notdir $(1)):"; grep '^FOURSTATE' $(1)/run.log || tail -5 $(1)/run.log; \
	  test $$status -eq 0 && grep -qx 'FOURSTATE PASS' $(1)/run.log
endef

# Every RTL copy with one reset taken out must fail the check.
define run_fourstate_mutants
	rm -rf $(FOURSTATE_DIR)/mutants
	@while read -r file register; do \
	  folder=$(FOURSTATE_DIR)/mutants/$$register; \
	  mkdir -p $$folder/rtl; \
	  cp $(RTL_FILES) $$folder/rtl/; \
	  python3 scripts/fourstate/drop_reset.py $$file $$register $$folder/rtl/$$(basename $$file) || exit 1; \
	  printf '%s\n' $(CHECK_BENCH_DIR)/fourstate_tb.sv $(addprefix $$folder/rtl/,$(notdir $(RTL_FILES))) $(CELL_MODELS) > $$folder/files.f; \
	  $(SIMULATOR) sim -f $$folder/files.f --top fourstate_tb $(FOURSTATE_OPTIONS) > $$folder/run.log 2>&1; \
	  status=$$?; grep '^FOURSTATE miss' $$folder/run.log; \
	  if test $$status -ne 0 && grep -q '^FOURSTATE FAIL' $$folder/run.log; then \
	    echo "$$register without reset: caught"; \
	  else \
	    echo "$$register without reset: not caught"; exit 1; \
	  fi; \
	done < scripts/fourstate/mutants.txt
endef
