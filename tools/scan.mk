# SCAN SHIFT
# The chains are traced in the netlist first; the simulator then shifts a
# pattern through all of them in four states with the kit's models.
SCAN_OPTIONS := -D FUNCTIONAL --timescale 1ns/1ps -nospecify --threads $(THREADS) --seed 1

# $(1) run folder, $(2) netlist. A chain that fails the trace is still
# simulated with the others, and the run fails.
define run_scan
	rm -rf $(1)
	mkdir -p $(1)
	@$(SCAN_TRACE) --netlist $(2) --report $(1)/chains.txt --chains $(1)/chains.hex --order $(1)/order.txt; \
	  echo $$? > $(1)/trace.status
	@printf '%s\n' $(CHECK_BENCH_DIR)/scan_shift_tb.sv $(2) $(CELL_MODELS) > $(1)/files.f
	@$(SIMULATOR) sim -f $(1)/files.f --top scan_shift_tb $(SCAN_OPTIONS) +chains=$(1)/chains.hex > $(1)/run.log 2>&1; \
	  status=$$?; grep '^SCAN' $(1)/run.log || tail -5 $(1)/run.log; \
	  test $$status -eq 0 && grep -qx 'SCAN PASS' $(1)/run.log && test "$$(cat $(1)/trace.status)" = 0
endef

# Two broken copies of the netlist, cut in the middle of a chain, must fail:
# a flop whose scan enable is tied low fails the shift, and a scan input tied
# low fails the trace. The flop for the first is the one nearest the middle
# whose functional input has another driver than its scan input, because
# where both are one net the tied enable changes nothing. $(1) run folder,
# $(2) netlist, $(3) folder of its trace
define run_scan_broken
	rm -rf $(1)/enable $(1)/cut
	mkdir -p $(1)/enable $(1)/cut
	@python3 scripts/scan/break_chain.py $(2) SCE "1'b0" $(1)/enable/netlist.v --order $(3)/order.txt --chain 0 \
	  --top $(TOP) $(addprefix --liberty ,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)) || exit 1; \
	  $(SCAN_TRACE) --netlist $(1)/enable/netlist.v --report $(1)/enable/chains.txt --chains $(1)/enable/chains.hex > /dev/null || exit 1; \
	  printf '%s\n' $(CHECK_BENCH_DIR)/scan_shift_tb.sv $(1)/enable/netlist.v $(CELL_MODELS) > $(1)/enable/files.f; \
	  $(SIMULATOR) sim -f $(1)/enable/files.f --top scan_shift_tb $(SCAN_OPTIONS) +chains=$(1)/enable/chains.hex > $(1)/enable/run.log 2>&1; \
	  status=$$?; grep '^SCAN chain 0' $(1)/enable/run.log; \
	  if test $$status -ne 0 && grep -q '^SCAN FAIL' $(1)/enable/run.log; then echo "scan enable tied low: caught"; \
	  else echo "scan enable tied low: not caught"; exit 1; fi
	@flop=$$(awk '$$1 == 8 { name[$$2] = $$3; count++ } END { print name[int(count / 2)] }' $(3)/order.txt); \
	  python3 scripts/scan/break_chain.py $(2) SCD "1'b0" $(1)/cut/netlist.v --instance "$$flop" || exit 1; \
	  if $(SCAN_TRACE) --netlist $(1)/cut/netlist.v --report $(1)/cut/chains.txt --chains $(1)/cut/chains.hex > /dev/null; then \
	    echo "chain cut: not caught"; exit 1; \
	  else grep -m1 '^error: chain' $(1)/cut/chains.txt; echo "chain cut: caught"; fi
endef
