# Ring node power-up from random start states, in the simulator

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

include tools/ring_powerup.mk

RING_POWERUP_DIR := build/ring_powerup
RING_POWERUP_RTL ?= rtl
RING_POWERUP_CASES ?= a b c
RING_POWERUP_SEEDS ?= $(shell seq 1 40)
RING_POWERUP_SELFTEST_SEED ?= 1
RING_POWERUP_PERIOD ?= 1.0
RING_POWERUP_JOBS ?= 4
RING_POWERUP_TIMEOUT ?= 60

RING_POWERUP_PLATFORM_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
RING_POWERUP_KIT_CELLS := $(addprefix $(RING_POWERUP_PLATFORM_VERILOG)/stdcell/asap7sc7p5t_, \
               INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v \
               SEQ_RVT_TT_220101.v)
RING_POWERUP_MODELS := $(RING_POWERUP_DIR)/models/fakeram7_256x32.v $(RING_POWERUP_DIR)/models/fakeram7_256x34.v \
               models/fakeregfile_64x64.sv $(RING_POWERUP_KIT_CELLS)
RING_POWERUP_TB := tb/rfc_ring_master.sv tests/ring_powerup/ring_powerup_tb.sv

# The kit's fakeram ORs each write into the old word, so our runs use a corrected copy.
$(RING_POWERUP_DIR)/models/%.v: $(RING_POWERUP_PLATFORM_VERILOG)/%.v
	mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp
	mv $@.tmp $@

# A copy of the RTL is taken when a target starts, so that an edit made in the tree during the
# runs changes no verdict. $(1) is the folder of the copy and its file list.
define ring_powerup_sources
rm -rf $(1); mkdir -p $(1); \
[ -f $(RING_POWERUP_RTL)/rfc_pkg.sv ] || { echo "ring power-up: no RTL in $(RING_POWERUP_RTL)"; exit 1; }; \
cp -r $(RING_POWERUP_RTL) $(1)/rtl; \
{ echo --timescale 1ns/1ps; echo $(1)/rtl/rfc_pkg.sv; \
  ls $(1)/rtl/*.sv | grep -v '/rfc_pkg\.sv$$' | LC_ALL=C sort; \
  printf '%s\n' $(RING_POWERUP_MODELS) $(RING_POWERUP_TB); } > $(1)/files.f
endef

# Start states are numbered by case, so that the cases never share one: case a seed 7 starts
# from state 1007, case b seed 7 from 2007.
define ring_powerup_state
$$(( ($$(printf '%d' "'$(1)") - 96) * 1000 + $(2) ))
endef

# one run in the background, its exit code written beside its log, ending in & without a
# separator after it: $(1) folder, $(2) case, $(3) seed, $(4) log name, $(5) more plusargs
define ring_powerup_start
state=$(call ring_powerup_state,$(2),$(3)); log=$(1)/logs/$(4).log; \
( timeout $(RING_POWERUP_TIMEOUT) $(call RING_POWERUP_SIMULATE,$(1)/files.f,$$state, \
    +case=$(2) +seed=$$state +period_ns=$(RING_POWERUP_PERIOD) $(5),$$log,$(1)/cache); \
  echo $$? > $$log.code ) &
endef

# verdict of one log in $$verdict: pass, or the first lines that tell why not
define ring_powerup_verdict
code=$$(cat $(1).code 2>/dev/null || echo none); \
if [ "$$code" = 0 ] && grep -q '^RING POWERUP PASS$$' $(1) && ! grep -q 'CHECK FAIL\|RING POWERUP FAIL' $(1); then \
  verdict=pass; \
else \
  verdict="exit $$code, $$(grep -m 1 'CHECK FAIL' $(1) | sed 's/^CHECK FAIL [0-9.]* ns: //')"; \
  if grep -q '$(RING_POWERUP_ASSERTION)' $(1); then verdict="$$verdict, assertion failed"; fi; \
fi
endef

.PHONY: ring-powerup ring-powerup-selftest

ring-powerup: $(RING_POWERUP_MODELS)
	@$(call ring_powerup_sources,$(RING_POWERUP_DIR)/control)
	@mkdir -p $(RING_POWERUP_DIR)/control/logs; rm -f $(RING_POWERUP_DIR)/control/logs/*; \
	start=$$(date +%s); \
	for power_case in $(RING_POWERUP_CASES); do \
	  for seed in $(RING_POWERUP_SEEDS); do \
	    $(call ring_powerup_start,$(RING_POWERUP_DIR)/control,$$power_case,$$seed,$${power_case}_$$seed) \
	    while [ $$(jobs -rp | wc -l) -ge $(RING_POWERUP_JOBS) ]; do wait -n; done; \
	  done; \
	done; \
	wait; \
	passed=0; failed=0; \
	for power_case in $(RING_POWERUP_CASES); do \
	  case_failed=0; \
	  for seed in $(RING_POWERUP_SEEDS); do \
	    log=$(RING_POWERUP_DIR)/control/logs/$${power_case}_$$seed.log; \
	    $(call ring_powerup_verdict,$$log); \
	    if [ "$$verdict" = pass ]; then \
	      passed=$$((passed + 1)); \
	    else \
	      failed=$$((failed + 1)); case_failed=$$((case_failed + 1)); \
	      echo "FAIL case $$power_case seed $$seed (start state $(call ring_powerup_state,$$power_case,$$seed)), $$verdict"; \
	    fi; \
	  done; \
	  echo "case $$power_case: $(words $(RING_POWERUP_SEEDS)) runs, $$case_failed failed"; \
	done; \
	echo "ring power-up: $$(( $$(date +%s) - start )) s, logs in $(RING_POWERUP_DIR)/control/logs"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The self-test makes the test's master send a CTRL write during the power-up that the checks do
# not know of. It passes only if the same start state passes without that write and fails with it
# on the check of accesses nobody sent.
RING_POWERUP_UNSENT := CHECK FAIL .* unsent access: the core made access 1 in cycle

ring-powerup-selftest: $(RING_POWERUP_MODELS)
	@$(call ring_powerup_sources,$(RING_POWERUP_DIR)/selftest)
	@mkdir -p $(RING_POWERUP_DIR)/selftest/logs; rm -f $(RING_POWERUP_DIR)/selftest/logs/*; \
	$(call ring_powerup_start,$(RING_POWERUP_DIR)/selftest,a,$(RING_POWERUP_SELFTEST_SEED),control,) \
	wait; \
	$(call ring_powerup_start,$(RING_POWERUP_DIR)/selftest,a,$(RING_POWERUP_SELFTEST_SEED),injected,+inject_write) \
	wait; \
	$(call ring_powerup_verdict,$(RING_POWERUP_DIR)/selftest/logs/control.log); \
	if [ "$$verdict" != pass ]; then \
	  echo "ring power-up self-test: the control run of case a seed $(RING_POWERUP_SELFTEST_SEED) failed, $$verdict"; exit 1; \
	fi; \
	$(call ring_powerup_verdict,$(RING_POWERUP_DIR)/selftest/logs/injected.log); \
	if [ "$$verdict" = pass ] || ! grep -q '$(RING_POWERUP_UNSENT)' $(RING_POWERUP_DIR)/selftest/logs/injected.log; then \
	  echo "ring power-up self-test: the injected CTRL write was not found as an access nobody sent"; exit 1; \
	fi; \
	echo "ring power-up self-test: the control passes and the injected CTRL write fails the run"; \
	grep -m 1 '$(RING_POWERUP_UNSENT)' $(RING_POWERUP_DIR)/selftest/logs/injected.log
