# Testbench runs in Verilator

BENCH_DIR := build/bench
BENCH_PERIOD_NS ?= 1.0
BENCH_JOBS ?= 4
BENCH_FLAGS ?=
BENCH_RUNS ?= workload:1 miss:2 rewrite:3 backpressure:4 core_reset:5 drain_reset:6 \
              ring_reset:7 ring_core_reset:8 registers:9 random:10 random:11 corner_cases:12

BENCH_PLATFORM_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_KIT_CELLS := $(addprefix $(BENCH_PLATFORM_VERILOG)/stdcell/asap7sc7p5t_, \
               INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v \
               SEQ_RVT_TT_220101.v)

# design and memory models
BENCH_RTL := rtl/rfc_pkg.sv $(sort $(filter-out rtl/rfc_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_REGFILE_MODEL := $(firstword $(wildcard models/fakeregfile_64x64.sv rtl/fakeregfile_64x64.sv \
                                        tb/fakeregfile_64x64.sv tb/fakeregfile_64x64.v \
                                        tb/cells/fakeregfile_64x64.sv tb/cells/fakeregfile_64x64.v))
BENCH_SRAM_MODELS := $(BENCH_DIR)/models/fakeram7_256x32.v $(BENCH_DIR)/models/fakeram7_256x34.v
BENCH_DUT ?= $(BENCH_RTL) $(BENCH_SRAM_MODELS) $(BENCH_REGFILE_MODEL) $(BENCH_KIT_CELLS)
BENCH_TB := tb/rfc_model_pkg.sv tb/rfc_axi_mem.sv tb/rfc_ring_master.sv tb/rfc_tb.sv
BENCH_MODEL_PKG = $(filter %rfc_model_pkg.sv,$(BENCH_TB))
BENCH_FILES = $(firstword $(BENCH_DUT)) $(BENCH_MODEL_PKG) $(filter-out $(BENCH_MODEL_PKG),$(wordlist 2,999,$(BENCH_DUT)) $(BENCH_TB))

# The kit's fakeram ORs each write into the old word, so our runs use a corrected copy.
$(BENCH_DIR)/models/%.v: $(BENCH_PLATFORM_VERILOG)/%.v
	mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp
	mv $@.tmp $@

# Verilator, as sign-off builds the bench
$(BENCH_DIR)/verilator/Vrfc_tb: $(BENCH_FILES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
	  --top-module rfc_tb -Mdir $(BENCH_DIR)/verilator $(BENCH_FLAGS) $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || (tail -30 $(BENCH_DIR)/verilator.log; exit 1)

.PHONY: bench-verilator

bench-verilator: $(BENCH_DIR)/verilator/Vrfc_tb
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/logs/verilator_$${name}_$${seed}.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/Vrfc_tb +test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    passed=$$((passed + 1)); echo "pass $$name seed $$seed ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name seed $$seed ($$seconds s), see $$log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Checks that each run executes, counted from a line-coverage build of the
# bench; BENCH_RUNS and BENCH_PERIOD_NS as for bench-verilator
BENCH_CHECKS_DIR := build/bench_checks
.PHONY: bench-checks
bench-checks:
	$(MAKE) $(BENCH_CHECKS_DIR)/verilator/Vrfc_tb BENCH_DIR=$(BENCH_CHECKS_DIR) BENCH_FLAGS=--coverage-line
	@mkdir -p $(BENCH_CHECKS_DIR)/coverage
	@for run in $(BENCH_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; data=$(BENCH_CHECKS_DIR)/coverage/$${name}_$${seed}; \
	  $(BENCH_CHECKS_DIR)/verilator/Vrfc_tb +test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) \
	    +verilator+coverage+file+$$data.dat > $$data.log 2>&1; \
	  last=$$(grep -v '^- ' $$data.log | tail -1); \
	  [ "$$last" = "BENCH PASS" ] || { echo "$$name $$seed: $$last"; exit 1; }; \
	  echo "$$name $$seed $$(python3 scripts/bench_checks.py $$data.dat $(filter tb/%,$(BENCH_TB)))" || exit 1; \
	done
