# Testbench runs in Poppy, four-state

.PHONY: bench-sim

$(BENCH_DIR)/sim/files.f: $(BENCH_FILES) tb/bench.mk
	mkdir -p $(@D)
	printf '%s\n' --timescale 1ns/1ps $(BENCH_FILES) > $@

bench-sim: $(BENCH_DIR)/sim/files.f
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/logs/sim_$${name}_$${seed}.log; \
	  poppy sim -f $(BENCH_DIR)/sim/files.f --top rfc_tb --seed $$seed --cache $(BENCH_DIR)/sim/cache \
	    +test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; last=$$(tail -1 $$log); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "pass $$name seed $$seed"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name seed $$seed, see $$log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Reset X-check of the placed netlist, four-state, with the kit's cell models

XCHECK_MODELS = $(BENCH_KIT_CELLS) $(BENCH_SRAM_MODELS) $(BENCH_REGFILE_MODEL)
XCHECK_HOLD_FLOP := u_ring_node.ring_out_q[0]$$_DFF_P_
XCHECK_RUN = poppy sim -f $(DFT_DIR)/xcheck/$(1).f --top reset_xcheck_tb -nospecify --seed 1 \
               --threads 1 --cache $(DFT_DIR)/xcheck/cache > $(DFT_DIR)/xcheck/$(1).log 2>&1

.PHONY: xcheck xcheck-selftest

# The self-test takes the reset off the flop behind ring_out[0].
$(DFT_DIR)/reset_broken/rfc.v: $(DFT_DEF) scripts/write_netlist.tcl scripts/netlist.mk scripts/reset_break.tcl
	$(call write_netlist,NETLIST_EDIT=scripts/reset_break.tcl HOLD_FLOP='$(XCHECK_HOLD_FLOP)')

$(DFT_DIR)/xcheck/%.f: $(DFT_DIR)/%/rfc.v $(XCHECK_MODELS) tb/reset_xcheck.sv tools/sim.mk
	mkdir -p $(@D)
	printf '%s\n' --timescale 1ns/1ps tb/reset_xcheck.sv $< $(XCHECK_MODELS) > $@

xcheck: $(DFT_DIR)/xcheck/netlist.f
	@$(call XCHECK_RUN,netlist); code=$$?; \
	grep -E '^(pass|FAIL) |passed, |^unknown at|ERROR|Error' $(DFT_DIR)/xcheck/netlist.log; \
	[ $$code -eq 0 ] && grep -q '^25 passed, 0 failed' $(DFT_DIR)/xcheck/netlist.log

# passes only if the broken netlist fails on ring_out[0]
xcheck-selftest: $(DFT_DIR)/xcheck/reset_broken.f
	@$(call XCHECK_RUN,reset_broken); code=$$?; \
	grep -E '^(pass|FAIL) |passed, |^unknown at|ERROR|Error' $(DFT_DIR)/xcheck/reset_broken.log; \
	if [ $$code -ne 0 ] && grep -q '^FAIL ring_out\[0\]:' $(DFT_DIR)/xcheck/reset_broken.log; then \
	  echo "xcheck self-test passed: the broken netlist fails on ring_out[0]"; \
	else \
	  echo "xcheck self-test FAILED: exit $$code"; exit 1; \
	fi

# Invariant proof of a surviving mutant, for the patches in tests/cases that have a harness and
# an sby job beside them. Only a proof that ends in PASS counts.
MUTANT_INVARIANT_DIR ?= build/mutant_invariant/$(MUTANT)

.PHONY: mutant-invariant

mutant-invariant: tests/cases/$(MUTANT).patch tests/cases/$(MUTANT)_proof.sv tests/cases/$(MUTANT).sby \
                  tools/mutant_invariant.sh
	tools/mutant_invariant.sh $(MUTANT) $(MUTANT_INVARIANT_DIR)
