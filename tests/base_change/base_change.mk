# Tile cache and header cache after a base change, in Verilator

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

BASE_CHANGE_DIR := build/base_change
BASE_CHANGE_RTL ?= rtl
BASE_CHANGE_PERIODS ?= 1.0 0.9375
BASE_CHANGE_SEEDS ?= 1 2 3
BASE_CHANGE_JOBS ?= 4
BASE_CHANGE_TIMEOUT ?= 60

BASE_CHANGE_PLATFORM_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
BASE_CHANGE_KIT_CELLS := $(addprefix $(BASE_CHANGE_PLATFORM_VERILOG)/stdcell/asap7sc7p5t_, \
               INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v \
               SEQ_RVT_TT_220101.v)
BASE_CHANGE_MODELS := $(BASE_CHANGE_DIR)/models/fakeram7_256x32.v $(BASE_CHANGE_DIR)/models/fakeram7_256x34.v \
               models/fakeregfile_64x64.sv $(BASE_CHANGE_KIT_CELLS)
BASE_CHANGE_TB := tb/rfc_axi_mem.sv tb/rfc_ring_master.sv tests/base_change/base_change_tb.sv
BASE_CHANGE_SOURCES := $(BASE_CHANGE_DIR)/sources/rtl

# The kit's fakeram ORs each write into the old word, so our runs use a corrected copy.
$(BASE_CHANGE_DIR)/models/%.v: $(BASE_CHANGE_PLATFORM_VERILOG)/%.v
	mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp
	mv $@.tmp $@

# one run: $(1) plusargs, $(2) log; leaves the exit code in $$code and the last line in $$last
define base_change_run
timeout $(BASE_CHANGE_TIMEOUT) $(BASE_CHANGE_DIR)/control/verilator/Vbase_change_tb $(1) > $(2) 2>&1; \
code=$$?; last=$$(grep -v '^- ' $(2) | tail -1)
endef

.PHONY: base-change

# The RTL is copied once when the target starts, so that an edit made in the tree during the
# target changes no verdict. Every seed must pass at every period. A run whose base writes leave
# the bases as they were must fail cases A and C, and a run that flushes the caches with the
# change must fail case B, so that each check is seen to fail.
base-change: $(BASE_CHANGE_MODELS)
	@[ -d $(BASE_CHANGE_RTL) ] || { echo "base change: no RTL folder $(BASE_CHANGE_RTL)"; exit 1; }
	@rm -rf $(BASE_CHANGE_DIR)/sources $(BASE_CHANGE_DIR)/control; mkdir -p $(BASE_CHANGE_DIR)/sources
	@cp -r $(BASE_CHANGE_RTL) $(BASE_CHANGE_SOURCES)
	@rtl_rest=$$(ls $(BASE_CHANGE_SOURCES)/*.sv | grep -v '/rfc_pkg\.sv$$' | LC_ALL=C sort); \
	mkdir -p $(BASE_CHANGE_DIR)/control && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style -j $(BASE_CHANGE_JOBS) --top-module base_change_tb -Mdir $(BASE_CHANGE_DIR)/control/verilator \
	  $(BASE_CHANGE_SOURCES)/rfc_pkg.sv tb/rfc_model_pkg.sv $$rtl_rest $(BASE_CHANGE_MODELS) $(BASE_CHANGE_TB) \
	  > $(BASE_CHANGE_DIR)/control/verilator.log 2>&1 \
	  || { tail -30 $(BASE_CHANGE_DIR)/control/verilator.log; echo "base change: no build"; exit 1; }
	@mkdir -p $(BASE_CHANGE_DIR)/control/logs; failed=0; \
	for period in $(BASE_CHANGE_PERIODS); do \
	  for seed in $(BASE_CHANGE_SEEDS); do \
	    log=$(BASE_CHANGE_DIR)/control/logs/p$${period}_s$${seed}.log; start=$$(date +%s.%N); \
	    $(call base_change_run,+seed=$$seed +period_ns=$$period,$$log); \
	    seconds=$$(printf '%.2f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	    if [ $$code -eq 0 ] && [ "$$last" = "BASE CHANGE PASS" ] && ! grep -q 'BASE CHANGE FAIL\|%Error' $$log; then \
	      echo "pass period $$period seed $$seed ($$seconds s, $$(grep -c '^CASE' $$log) cases)"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL period $$period seed $$seed ($$seconds s), see $$log"; \
	      grep -m 4 'CHECK FAIL\|%Error' $$log; \
	    fi; \
	  done; \
	done; \
	echo "base change: $$failed runs failed"; \
	log=$(BASE_CHANGE_DIR)/control/logs/keep_bases.log; \
	$(call base_change_run,+seed=1 +keep_bases,$$log); \
	if [ "$$last" = "BASE CHANGE FAIL" ] && grep -q 'CHECK FAIL .*case A:' $$log && grep -q 'CHECK FAIL .*case C:' $$log; then \
	  echo "self-test: bases written unchanged fail cases A and C"; \
	else \
	  echo "self-test: a run with the bases written unchanged did not fail cases A and C, see $$log"; failed=$$((failed + 1)); \
	fi; \
	log=$(BASE_CHANGE_DIR)/control/logs/flush.log; \
	$(call base_change_run,+seed=1 +flush,$$log); \
	if [ "$$last" = "BASE CHANGE FAIL" ] && grep -q 'CHECK FAIL .*case B:' $$log; then \
	  echo "self-test: a flush with the change fails case B"; \
	else \
	  echo "self-test: a run with a flush did not fail case B, see $$log"; failed=$$((failed + 1)); \
	fi; \
	[ $$failed -eq 0 ] && echo "base change: PASS" || { echo "base change: FAIL"; exit 1; }
