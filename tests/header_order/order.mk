# Header read against header write order under a held ARREADY, in Verilator

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

HEADER_ORDER_DIR := build/header_order
HEADER_ORDER_RTL ?= rtl
HEADER_ORDER_PERIODS ?= 1.0 0.9375
HEADER_ORDER_SEEDS ?= 1 2 3
HEADER_ORDER_JOBS ?= 4
HEADER_ORDER_TIMEOUT ?= 120
HEADER_ORDER_MUTANTS := $(sort $(wildcard tests/header_order/mutants/*.patch))

HEADER_ORDER_PLATFORM_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
HEADER_ORDER_KIT_CELLS := $(addprefix $(HEADER_ORDER_PLATFORM_VERILOG)/stdcell/asap7sc7p5t_, \
               INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v \
               SEQ_RVT_TT_220101.v)
HEADER_ORDER_MODELS := $(HEADER_ORDER_DIR)/models/fakeram7_256x32.v $(HEADER_ORDER_DIR)/models/fakeram7_256x34.v \
               models/fakeregfile_64x64.sv $(HEADER_ORDER_KIT_CELLS)
HEADER_ORDER_TB := tb/rfc_axi_mem.sv tb/rfc_ring_master.sv tests/header_order/header_order_tb.sv

# The kit's fakeram ORs each write into the old word, so our runs use a corrected copy.
$(HEADER_ORDER_DIR)/models/%.v: $(HEADER_ORDER_PLATFORM_VERILOG)/%.v
	mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp
	mv $@.tmp $@

# build of one RTL folder: $(1) RTL folder, $(2) build folder, $(3) jobs
# The runs are short, so the C++ is compiled at -O1, and at -O0 for the code run only once.
define header_order_build
rtl_rest=$$(ls $(1)/*.sv | grep -v '/rfc_pkg\.sv$$' | LC_ALL=C sort); \
mkdir -p $(2) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(3) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --top-module header_order_tb -Mdir $(2)/verilator \
  $(1)/rfc_pkg.sv tb/rfc_model_pkg.sv $$rtl_rest $(HEADER_ORDER_MODELS) $(HEADER_ORDER_TB) \
  > $(2)/verilator.log 2>&1 \
  || { echo "build of $(1) failed, see $(2)/verilator.log"; tail -30 $(2)/verilator.log; exit 1; }
endef

# every period and seed on one build in folder $(1), with a line for each run and its first
# messages, leaving the count of failed runs in $$failed
define header_order_runs
mkdir -p $(1)/logs; failed=0; \
for period in $(HEADER_ORDER_PERIODS); do \
  for seed in $(HEADER_ORDER_SEEDS); do \
    log=$(1)/logs/p$${period}_s$${seed}.log; start=$$(date +%s.%N); \
    timeout $(HEADER_ORDER_TIMEOUT) $(1)/verilator/Vheader_order_tb +seed=$$seed +period_ns=$$period > $$log 2>&1; \
    code=$$?; \
    seconds=$$(printf '%.2f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
    last=$$(grep -v '^- ' $$log | tail -1); \
    if [ $$code -eq 0 ] && [ "$$last" = "HEADER ORDER PASS" ] && ! grep -q 'HEADER ORDER FAIL\|%Error' $$log; then \
      echo "pass period $$period seed $$seed ($$seconds s, $$(grep -c '^REACH' $$log) rounds reached)"; \
    else \
      failed=$$((failed + 1)); echo "FAIL period $$period seed $$seed ($$seconds s), see $$log"; \
      grep -m 3 'CHECK FAIL\|%Error' $$log; \
    fi; \
  done; \
done
endef

.PHONY: header-order header-order-mutant

# The build is redone on every call, because HEADER_ORDER_RTL may name another folder than the
# last build's.
header-order: $(HEADER_ORDER_MODELS)
	@$(call header_order_build,$(HEADER_ORDER_RTL),$(HEADER_ORDER_DIR)/control,$(HEADER_ORDER_JOBS))
	@$(call header_order_runs,$(HEADER_ORDER_DIR)/control); \
	echo "header order: $$failed failed"; \
	[ $$failed -eq 0 ]

# The control must pass, a run with the hold off must fail on its reach checks, a run with
# inverted header beats must fail on the entries, a run with fast write responses must fail on the
# write table reach checks, and each patch must apply to the copy and fail a run there with the
# order message. Control and mutants are judged on one copy of the RTL, taken when the target
# starts, so that an edit made in the tree during the pass changes no verdict. All builds run at
# once and share the build jobs, because a single build keeps only about three of them busy.
HEADER_ORDER_MESSAGE := read presented in cycle [0-9]* while a header write to it waited for B
HEADER_ORDER_SOURCES := $(HEADER_ORDER_DIR)/sources/rtl

header-order-mutant: $(HEADER_ORDER_MODELS)
	@[ -n "$(HEADER_ORDER_MUTANTS)" ] || { echo "header order: no mutant patches"; exit 1; }
	rm -rf $(HEADER_ORDER_DIR)/sources
	mkdir -p $(HEADER_ORDER_DIR)/sources
	cp -r $(HEADER_ORDER_RTL) $(HEADER_ORDER_SOURCES)
	@builds="$(HEADER_ORDER_SOURCES):$(HEADER_ORDER_DIR)/control"; \
	for patch in $(HEADER_ORDER_MUTANTS); do \
	  name=$$(basename $$patch .patch); dir=$(HEADER_ORDER_DIR)/mutant_$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(HEADER_ORDER_SOURCES) $$dir/rtl; \
	  if ! patch -p1 -d $$dir --batch --forward -s < $$patch > $$dir/patch.log 2>&1; then \
	    echo "mutant $$name: patch does not apply"; cat $$dir/patch.log; exit 1; \
	  fi; \
	  builds="$$builds $$dir/rtl:$$dir"; \
	done; \
	count=$$(echo $$builds | wc -w); jobs=$$(( $(HEADER_ORDER_JOBS) / count )); [ $$jobs -ge 1 ] || jobs=1; \
	echo "header order: $$count builds at $$jobs jobs each"; \
	pids=""; \
	for build in $$builds; do \
	  source=$${build%%:*}; target=$${build#*:}; \
	  ( $(call header_order_build,$$source,$$target,$$jobs) ) & pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done; \
	[ $$failed -eq 0 ]
	@$(call header_order_runs,$(HEADER_ORDER_DIR)/control); \
	echo "control: $$failed failed"; \
	[ $$failed -eq 0 ]
	@log=$(HEADER_ORDER_DIR)/control/logs/no_hold.log; \
	timeout $(HEADER_ORDER_TIMEOUT) $(HEADER_ORDER_DIR)/control/verilator/Vheader_order_tb +seed=1 +no_hold > $$log 2>&1; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" = "HEADER ORDER PASS" ] || ! grep -q 'CHECK FAIL .*reach:' $$log; then \
	  echo "header order: a run with the hold off did not fail on its reach checks, see $$log"; exit 1; \
	fi; \
	echo "reach self-test: a run with the hold off fails"; grep -m 1 'CHECK FAIL .*reach:' $$log
	@log=$(HEADER_ORDER_DIR)/control/logs/fast_write_response.log; \
	timeout $(HEADER_ORDER_TIMEOUT) $(HEADER_ORDER_DIR)/control/verilator/Vheader_order_tb +seed=1 +fast_write_response > $$log 2>&1; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" = "HEADER ORDER PASS" ] || ! grep -q 'CHECK FAIL .*reach: the header AW of .* not before the header B' $$log; then \
	  echo "header order: a run with fast write responses did not fail on the write table reach checks, see $$log"; exit 1; \
	fi; \
	echo "table reach self-test: a run with fast write responses fails"; \
	grep -m 1 'CHECK FAIL .*reach: the header AW of .* not before the header B' $$log
	@log=$(HEADER_ORDER_DIR)/control/logs/scramble_header.log; \
	timeout $(HEADER_ORDER_TIMEOUT) $(HEADER_ORDER_DIR)/control/verilator/Vheader_order_tb +seed=1 +scramble_header \
	  > $$log 2>&1; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" = "HEADER ORDER PASS" ] || ! grep -q 'CHECK FAIL .*entry [0-9a-f]*, expected' $$log; then \
	  echo "header order: a run with inverted header beats did not fail on the header entries, see $$log"; exit 1; \
	fi; \
	echo "entry self-test: a run with inverted header beats fails"; grep -m 1 'CHECK FAIL .*entry [0-9a-f]*, expected' $$log
	@survived=0; \
	for patch in $(HEADER_ORDER_MUTANTS); do \
	  name=$$(basename $$patch .patch); dir=$(HEADER_ORDER_DIR)/mutant_$$name; \
	  $(call header_order_runs,$$dir); \
	  if [ $$failed -gt 0 ] && grep -q -h "$(HEADER_ORDER_MESSAGE)" $$dir/logs/*.log; then \
	    echo "mutant $$name: killed in $$failed runs"; cat $$dir/logs/*.log | grep -m 1 "$(HEADER_ORDER_MESSAGE)"; \
	  else \
	    survived=$$((survived + 1)); echo "mutant $$name: SURVIVED (no run failed with the order message)"; \
	  fi; \
	done; \
	[ $$survived -eq 0 ]
