# Unit testbench of the AXI register slice, and its mutants

SHELL := /bin/bash

SLICE_MAKEFILE := $(lastword $(MAKEFILE_LIST))
SLICE_DIR ?= build/axi_slice
SLICE_RTL ?= rtl/rfc_axi_slice.sv
SLICE_SYNC := rtl/rfc_reset_sync.sv
SLICE_TB := tests/axi_slice/rfc_axi_slice_tb.sv tests/axi_slice/rfc_axi_slice_check.sv
SLICE_SEEDS ?= 1 2 3 4 5 6
SLICE_MUTANT_SEEDS ?= 1 2 3
SLICE_JOBS ?= 4
SLICE_TIMEOUT_S ?= 60
SLICE_MUTANT_DIR ?= tests/axi_slice/mutants
SLICE_PATCHES := $(sort $(wildcard $(SLICE_MUTANT_DIR)/*.patch))
SLICE_MUTANTS := $(basename $(notdir $(SLICE_PATCHES)))
# as --binary, with the C++ build as a step of its own
SLICE_VERILATOR_FLAGS := --cc --exe --main --timing --timescale 1ns/1ps -Wall -Wno-fatal \
  --x-assign unique --x-initial unique --top-module rfc_axi_slice_tb

# $(1) build folder, $(2) slice source, $(3) compiler jobs, $(4) a build whose runtime objects
# are taken, or nothing. A warning in the bench's own files fails the build, one in the slice
# does not. The runtime objects are touched after the copy, since they depend on the make file
# that each run of Verilator writes anew.
define slice_build
command -v verilator > /dev/null || { echo "verilator not found" > $(1)/verilator.log; false; } && \
verilator $(SLICE_VERILATOR_FLAGS) -Mdir $(1)/obj $(2) $(SLICE_SYNC) $(SLICE_TB) > $(1)/verilator.log 2>&1 \
  && ! grep -q '^%Warning[^ ]*: tests/axi_slice/' $(1)/verilator.log \
  && { [ -z "$(4)" ] || ! cp -p $(4)/obj/verilated*.[od] $(1)/obj/ 2> /dev/null || touch $(1)/obj/verilated*.o; } \
  && MAKEFLAGS= make -C $(1)/obj -f Vrfc_axi_slice_tb.mk -j $(3) >> $(1)/verilator.log 2>&1
endef

# $(1) binary, $(2) seed, $(3) log; the run passes on exit 0 with SLICE PASS as its last line
define slice_run
timeout $(SLICE_TIMEOUT_S) $(1) +verilator+seed+$(2) +verilator+rand+reset+2 > $(3) 2>&1; \
code=$$?; last=$$(grep -v '^- ' $(3) | tail -1); \
[ $$code -eq 0 ] && [ "$$last" = "SLICE PASS" ]
endef

.PHONY: slice-bench slice-mutants

slice-bench: $(SLICE_RTL) $(SLICE_SYNC) $(SLICE_TB)
	@rm -rf $(SLICE_DIR)/control
	@mkdir -p $(SLICE_DIR)/control
	@$(call slice_build,$(SLICE_DIR)/control,$(SLICE_RTL),$(SLICE_JOBS)) \
	  || { tail -30 $(SLICE_DIR)/control/verilator.log; echo "slice bench: FAIL, no build"; exit 1; }
	@failed=0; \
	for seed in $(SLICE_SEEDS); do \
	  log=$(SLICE_DIR)/control/seed_$$seed.log; start=$$(date +%s.%N); \
	  if $(call slice_run,$(SLICE_DIR)/control/obj/Vrfc_axi_slice_tb,$$seed,$$log); then \
	    result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  if [ $$code -eq 124 ]; then last="timed out"; fi; \
	  seconds=$$(printf '%.1f' "$$(echo "$$(date +%s.%N) - $$start" | bc)"); \
	  echo "$$result seed $$seed ($$seconds s): $${last:-no output}"; \
	done; \
	grep -h '^width' $(SLICE_DIR)/control/seed_$(firstword $(SLICE_SEEDS)).log; \
	if [ $$failed -eq 0 ]; then echo "slice bench: PASS"; else echo "slice bench: FAIL, $$failed runs"; exit 1; fi

# Each mutant is a patch of the slice, applied to a copy. The unchanged copy must pass every
# seed, and each mutant must fail one. A patch that does not apply or a copy that does not
# build is an error, never a kill.
SLICE_VARIANT_DIR = $(SLICE_DIR)/variants
SLICE_MUTANT_RESULTS = $(addprefix $(SLICE_VARIANT_DIR)/,$(addsuffix /result,$(SLICE_MUTANTS)))

slice-mutants: $(SLICE_RTL) $(SLICE_SYNC) $(SLICE_TB) $(SLICE_PATCHES)
	@rm -rf $(SLICE_VARIANT_DIR)
	@[ -n "$(SLICE_MUTANTS)" ] || { echo "slice mutants: FAIL, no patches in $(SLICE_MUTANT_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(SLICE_MAKEFILE) -j $(SLICE_JOBS) SLICE_DIR=$(SLICE_DIR) \
	  SLICE_RTL=$(SLICE_RTL) SLICE_MUTANT_DIR=$(SLICE_MUTANT_DIR) \
	  $(SLICE_VARIANT_DIR)/control/result $(SLICE_MUTANT_RESULTS)
	@report=$(SLICE_VARIANT_DIR)/report.txt; \
	cat $(SLICE_VARIANT_DIR)/control/result $(SLICE_MUTANT_RESULTS) > $$report; \
	cat $$report; \
	killed=$$(grep -c '^killed ' $$report); \
	if grep -q '^passed control ' $$report && [ $$killed -eq $(words $(SLICE_MUTANTS)) ]; then \
	  echo "slice mutants: PASS, $$killed of $(words $(SLICE_MUTANTS)) killed, control passed"; \
	else \
	  echo "slice mutants: FAIL, $$killed of $(words $(SLICE_MUTANTS)) killed"; exit 1; \
	fi

# $(1) variant, $(2) compiler jobs, $(3) a build whose runtime objects are taken; the variant's
# source, build and runs, which end at the first failing seed
define slice_variant
dir=$(SLICE_VARIANT_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir/obj; start=$$(date +%s.%N); \
elapsed() { printf '%.1f s' "$$(echo "$$(date +%s.%N) - $$start" | bc)"; }; \
if [ "$(1)" = control ]; then \
  cp $(SLICE_RTL) $$dir/rfc_axi_slice.sv; \
elif ! patch --fuzz=0 --no-backup-if-mismatch -s -r - -o - $(SLICE_RTL) $(SLICE_MUTANT_DIR)/$(1).patch \
       > $$dir/rfc_axi_slice.sv 2> $$dir/patch.log; then \
  echo "error $(1): the patch does not apply" > $@; exit 0; \
elif cmp -s $$dir/rfc_axi_slice.sv $(SLICE_RTL); then \
  echo "error $(1): the patch changes nothing" > $@; exit 0; \
fi; \
if ! { $(call slice_build,$$dir,$$dir/rfc_axi_slice.sv,$(2),$(3)); }; then \
  echo "error $(1): does not build, see $$dir/verilator.log" > $@; exit 0; \
fi; \
for seed in $(SLICE_MUTANT_SEEDS); do \
  log=$$dir/seed_$$seed.log; \
  if ! { $(call slice_run,$$dir/obj/Vrfc_axi_slice_tb,$$seed,$$log); }; then \
    if [ $$code -eq 124 ]; then message="timed out"; else message=$${last:-no output}; fi; \
    if [ "$(1)" = control ]; then state=failed; else state=killed; fi; \
    echo "$$state $(1) seed $$seed ($$(elapsed)): $$message" > $@; exit 0; \
  fi; \
done; \
if [ "$(1)" = control ]; then state=passed; else state=survived; fi; \
echo "$$state $(1) seeds $(SLICE_MUTANT_SEEDS) ($$(elapsed))" > $@
endef

# The mutants take the simulator's runtime objects from the control's build, which they
# would otherwise each compile again for about ten seconds.
$(SLICE_VARIANT_DIR)/control/result:
	@$(call slice_variant,control,$(SLICE_JOBS),)

$(SLICE_MUTANT_RESULTS): $(SLICE_VARIANT_DIR)/%/result: $(SLICE_VARIANT_DIR)/control/result
	@$(call slice_variant,$*,1,$(SLICE_VARIANT_DIR)/control)
