# Compressor rate with slow write responses, in Verilator

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

COMPRESSOR_RATE_DIR := build/compressor_rate
COMPRESSOR_RATE_RTL ?= rtl
COMPRESSOR_RATE_PERIODS ?= 1.0 0.9375
COMPRESSOR_RATE_LATENCIES ?= 0 12 16 20 24
COMPRESSOR_RATE_STALL ?= 200
COMPRESSOR_RATE_JOBS ?= 4
COMPRESSOR_RATE_TIMEOUT ?= 60
COMPRESSOR_RATE_MUTANTS := $(sort $(wildcard tests/compressor_rate/mutants/*.patch))

COMPRESSOR_RATE_PLATFORM_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
COMPRESSOR_RATE_KIT_CELLS := $(addprefix $(COMPRESSOR_RATE_PLATFORM_VERILOG)/stdcell/asap7sc7p5t_, \
               INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v \
               SEQ_RVT_TT_220101.v)
COMPRESSOR_RATE_MODELS := $(COMPRESSOR_RATE_DIR)/models/fakeram7_256x32.v \
               $(COMPRESSOR_RATE_DIR)/models/fakeram7_256x34.v models/fakeregfile_64x64.sv $(COMPRESSOR_RATE_KIT_CELLS)
COMPRESSOR_RATE_TB := tb/rfc_axi_mem.sv tb/rfc_ring_master.sv tests/compressor_rate/compressor_rate_tb.sv
COMPRESSOR_RATE_SOURCES := $(COMPRESSOR_RATE_DIR)/sources/rtl

# The kit's fakeram ORs each write into the old word, so our runs use a corrected copy.
$(COMPRESSOR_RATE_DIR)/models/%.v: $(COMPRESSOR_RATE_PLATFORM_VERILOG)/%.v
	mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp
	mv $@.tmp $@

# build of one RTL folder: $(1) RTL folder, $(2) build folder
define compressor_rate_build
rtl_rest=$$(ls $(1)/*.sv | grep -v '/rfc_pkg\.sv$$' | LC_ALL=C sort); \
rm -rf $(2)/verilator; mkdir -p $(2) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(COMPRESSOR_RATE_JOBS) --top-module compressor_rate_tb -Mdir $(2)/verilator \
  $(1)/rfc_pkg.sv tb/rfc_model_pkg.sv $$rtl_rest $(COMPRESSOR_RATE_MODELS) $(COMPRESSOR_RATE_TB) \
  > $(2)/verilator.log 2>&1 \
  || { tail -30 $(2)/verilator.log; echo "compressor rate: no build in $(2)"; exit 1; }
endef

# every period and latency on the build in folder $(1), each run on a seed of its own, with a
# line for each run and its first messages, leaving the count of failed runs in $$failed
define compressor_rate_runs
mkdir -p $(1)/logs; failed=0; seed=0; \
for period in $(COMPRESSOR_RATE_PERIODS); do \
  for latency in $(COMPRESSOR_RATE_LATENCIES); do \
    seed=$$((seed + 1)); log=$(1)/logs/p$${period}_n$${latency}.log; start=$$(date +%s.%N); \
    timeout $(COMPRESSOR_RATE_TIMEOUT) $(1)/verilator/Vcompressor_rate_tb +seed=$$seed +latency=$$latency \
      +period_ns=$$period > $$log 2>&1; \
    code=$$?; \
    seconds=$$(printf '%.2f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
    last=$$(grep -v '^- ' $$log | tail -1); \
    rate=$$(grep -m 1 '^RATE' $$log || echo "RATE period $$period latency $$latency not measured"); \
    if [ $$code -eq 0 ] && [ "$$last" = "COMPRESSOR RATE PASS" ] && ! grep -q 'COMPRESSOR RATE FAIL\|%Error' $$log; then \
      echo "pass $$rate ($$seconds s)"; \
    else \
      failed=$$((failed + 1)); echo "FAIL $$rate ($$seconds s), see $$log"; \
      grep -m 3 'CHECK FAIL\|%Error' $$log; \
    fi; \
  done; \
done
endef

.PHONY: compressor-rate

# A self-test run passes when it fails with every one of its messages (separated by &), one
# line each of plusargs, messages and what the run shows
define COMPRESSOR_RATE_SELF_TESTS
+awready_stall=$(COMPRESSOR_RATE_STALL)|rate: recon_ready low|AWREADY held low $(COMPRESSOR_RATE_STALL) cycles fails the rate check
+damage_memory|slot of&header entry of&read-back of|one damaged slot beat and header entry fail the memory and read-back checks
+latency=12 +latency_jitter=4|reach: B came 12 to 16 cycles|B latency of 12 to 16 cycles fails the reach check
endef
export COMPRESSOR_RATE_SELF_TESTS

# The RTL is copied once when the target starts, so that an edit made in the tree during the
# target changes no verdict. The control runs must pass, every self-test run must fail with its
# message, and every patch in mutants/ must apply to the copy and fail a run there.
compressor-rate: $(COMPRESSOR_RATE_MODELS)
	@[ -d $(COMPRESSOR_RATE_RTL) ] || { echo "compressor rate: no RTL folder $(COMPRESSOR_RATE_RTL)"; exit 1; }
	@[ -n "$(COMPRESSOR_RATE_MUTANTS)" ] || { echo "compressor rate: no mutant patches"; exit 1; }
	@rm -rf $(COMPRESSOR_RATE_DIR)/sources $(COMPRESSOR_RATE_DIR)/mutant_*; mkdir -p $(COMPRESSOR_RATE_DIR)/sources
	@cp -r $(COMPRESSOR_RATE_RTL) $(COMPRESSOR_RATE_SOURCES)
	@$(call compressor_rate_build,$(COMPRESSOR_RATE_SOURCES),$(COMPRESSOR_RATE_DIR)/control)
	@verdict=0; \
	$(call compressor_rate_runs,$(COMPRESSOR_RATE_DIR)/control); \
	echo "control: $$failed runs failed"; \
	[ $$failed -eq 0 ] || verdict=1; \
	test=0; \
	while IFS='|' read -r plusargs message meaning; do \
	  test=$$((test + 1)); log=$(COMPRESSOR_RATE_DIR)/control/logs/self_test_$$test.log; \
	  timeout $(COMPRESSOR_RATE_TIMEOUT) $(COMPRESSOR_RATE_DIR)/control/verilator/Vcompressor_rate_tb +seed=1 $$plusargs \
	    > $$log 2>&1; \
	  found=yes; \
	  IFS='&' read -r -a parts <<< "$$message"; \
	  for part in "$${parts[@]}"; do grep -q "CHECK FAIL .*$$part" $$log || found=no; done; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "COMPRESSOR RATE FAIL" ] && [ $$found = yes ]; then \
	    echo "self-test: $$meaning"; \
	  else \
	    echo "self-test FAILED: $$plusargs did not fail with '$$message', see $$log"; verdict=1; \
	  fi; \
	done <<< "$$COMPRESSOR_RATE_SELF_TESTS"; \
	for patch in $(COMPRESSOR_RATE_MUTANTS); do \
	  name=$$(basename $$patch .patch); dir=$(COMPRESSOR_RATE_DIR)/mutant_$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(COMPRESSOR_RATE_SOURCES) $$dir/rtl; \
	  if ! patch -p1 -d $$dir --batch --forward -s < $$patch > $$dir/patch.log 2>&1; then \
	    echo "mutant $$name: patch does not apply"; cat $$dir/patch.log; verdict=1; continue; \
	  fi; \
	  ( $(call compressor_rate_build,$$dir/rtl,$$dir) ) || { verdict=1; continue; }; \
	  $(call compressor_rate_runs,$$dir) > $$dir/runs.txt; \
	  if [ $$failed -gt 0 ]; then \
	    echo "mutant $$name: killed in $$failed runs"; grep -m 1 'CHECK FAIL' $$dir/runs.txt; \
	  else \
	    echo "mutant $$name: SURVIVED"; verdict=1; \
	  fi; \
	done; \
	[ $$verdict -eq 0 ] && echo "compressor rate: PASS" || { echo "compressor rate: FAIL"; exit 1; }
