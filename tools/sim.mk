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
