# Core reset during a ring access, on a generic-gate netlist of the ring side with gate delays

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

include tools/ring_core_reset.mk

RING_CORE_RESET_DIR := build/ring_core_reset
RING_CORE_RESET_RTL ?= rtl
RING_CORE_RESET_DELAYS ?= 20 7 35
RING_CORE_RESET_CASES ?= A B C
RING_CORE_RESET_C_RUNS ?= 1:437.3 2:495.3 3:495.3 4:211.3
RING_CORE_RESET_SETUP ?= 10
RING_CORE_RESET_HOLD ?= 5
RING_CORE_RESET_JOBS ?= 8
RING_CORE_RESET_TIMEOUT ?= 300
RING_CORE_RESET_CLEARED ?= tests/ring_core_reset/mutants/align_cleared.patch
RING_CORE_RESET_MUTANT ?= tests/ring_core_reset/mutants/respond_without_wait.patch

# The kit's cells and memories are read as black boxes, so that the whole of rfc elaborates.
RING_CORE_RESET_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
  asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz \
  asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib fakeram7_256x32.lib fakeram7_256x34.lib fakeregfile_64x64.lib)
RING_CORE_RESET_SOURCES := tests/ring_core_reset/ring_side.ys tests/ring_core_reset/gate_cells.v \
  tests/ring_core_reset/ring_core_reset_tb.sv

# A copy of the RTL is taken when a target starts, so that an edit made in the tree during the
# runs changes no verdict. $(1) is the run's folder, $(2) the RTL folder.
define ring_core_reset_copy
rm -rf $(1); mkdir -p $(1)/logs; \
[ -f $(2)/rfc_pkg.sv ] || { echo "ring core reset: no RTL in $(2)"; exit 1; }; \
cp -r $(2) $(1)/rtl
endef

# netlist of the ring side from $(1)/rtl, and the run's file list
define ring_core_reset_netlist
files="$(1)/rtl/rfc_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v '/rfc_pkg\.sv$$' | LC_ALL=C sort | tr '\n' ' ')"; \
TMPDIR=/tmp yosys -q -l $(1)/yosys.log -p "read_liberty -lib $(RING_CORE_RESET_LIBERTY); \
  read_slang --keep-hierarchy --ignore-assertions --top rfc $$files; script tests/ring_core_reset/ring_side.ys; \
  tee -q -o $(1)/cells.txt stat; write_verilog -noexpr -noattr $(1)/ring_side.v" > /dev/null 2>&1 \
  || { grep -m 3 '^ERROR' $(1)/yosys.log; echo "ring core reset: no netlist from $(1)/rtl"; exit 1; }; \
echo "ring core reset: netlist of $(1)/rtl, $$(awk '/ cells$$/ { print $$1; exit }' $(1)/cells.txt) cells"; \
printf '%s\n' --timescale 1ps/100fs tests/ring_core_reset/gate_cells.v $(1)/ring_side.v \
  tests/ring_core_reset/ring_core_reset_tb.sv > $(1)/files.f
endef

# one run in the background, its exit code written beside its log, ending in & without a
# separator after it: $(1) folder, $(2) gate delay, $(3) case, $(4) seed, $(5) log name, $(6) more plusargs
define ring_core_reset_start
log=$(1)/logs/$(5).log; \
( timeout $(RING_CORE_RESET_TIMEOUT) $(call RING_CORE_RESET_SIMULATE,$(1)/files.f,$(4),$(2), \
    +case=$(3) +seed=$(4) $(6),$$log,$(1)/cache/$(5)); \
  echo $$? > $$log.code ) &
endef

# every run of RING_CORE_RESET_DELAYS and RING_CORE_RESET_CASES in $(1), as log names in $$names
define ring_core_reset_runs
names=""; \
for delay in $(RING_CORE_RESET_DELAYS); do \
  for test_case in $(RING_CORE_RESET_CASES); do \
    if [ $$test_case = C ]; then runs="$(RING_CORE_RESET_C_RUNS)"; else runs=1:default; fi; \
    for run in $$runs; do \
      seed=$${run%%:*}; phase=$${run#*:}; plusargs=; \
      [ $$phase = default ] || plusargs=+core_phase_ps=$$phase; \
      name=$${delay}ps_$${test_case}_$$seed; names="$$names $$name"; \
      $(call ring_core_reset_start,$(1),$$delay,$$test_case,$$seed,$$name,$$plusargs) \
      while [ $$(jobs -rp | wc -l) -ge $(RING_CORE_RESET_JOBS) ]; do wait -n; done; \
    done; \
  done; \
done; \
wait
endef

# verdict of one log in $$verdict: pass, or the exit code
define ring_core_reset_verdict
code=$$(cat $(1).code 2>/dev/null || echo none); \
if [ "$$code" = 0 ] && [ "$$(tail -1 $(1))" = "RING CORE RESET PASS" ]; then verdict=pass; else verdict="exit $$code"; fi
endef

# one line a run in $(1), the first faults of a failed one, and the count in $$failed
define ring_core_reset_report
failed=0; \
for name in $$names; do \
  log=$(1)/logs/$$name.log; \
  $(call ring_core_reset_verdict,$$log); \
  summary=$$(grep -m 1 '^SUMMARY' $$log | sed 's/^SUMMARY //'); \
  if [ "$$verdict" = pass ]; then \
    echo "pass $${name%%ps_*} ps, $$summary"; \
  else \
    failed=$$((failed + 1)); \
    echo "FAIL $${name%%ps_*} ps, $${summary:-no summary, $$verdict, see $$log}"; \
    grep -m 3 'CHECK FAIL' $$log | cut -c 1-220 | sed 's/^/  /'; \
  fi; \
done
endef

.PHONY: ring-core-reset ring-core-reset-selftest ring-core-reset-mutant

ring-core-reset: $(RING_CORE_RESET_SOURCES)
	@start=$$(date +%s); \
	$(call ring_core_reset_copy,$(RING_CORE_RESET_DIR)/control,$(RING_CORE_RESET_RTL)); \
	$(call ring_core_reset_netlist,$(RING_CORE_RESET_DIR)/control); \
	$(call ring_core_reset_runs,$(RING_CORE_RESET_DIR)/control); \
	$(call ring_core_reset_report,$(RING_CORE_RESET_DIR)/control); \
	echo "ring core reset: $$(( $$(date +%s) - start )) s, logs in $(RING_CORE_RESET_DIR)/control/logs"; \
	echo "ring core reset: $$(echo $$names | wc -w) runs, $$failed failed"; \
	[ $$failed -eq 0 ] && [ -n "$$names" ]

# The self-test needs the checks to fail on two bad inputs. The RTL under test with the core
# reset's ring synchronizer clearing all four flops at once, as in release 2.1, must fail cases
# A and B at 20 ps with an access left without a response. On the RTL under test, one trial of case A whose response the master
# is made to miss (+drop_response) must fail on the count of responses, while the same trial
# without the plusarg passes.
RING_CORE_RESET_NO_RESPONSE := CHECK FAIL case [AB] offset .* access: no response within 16 ring cycles
RING_CORE_RESET_ONE_TRIAL := +offset_from=0 +offset_to=0

ring-core-reset-selftest: $(RING_CORE_RESET_SOURCES) $(RING_CORE_RESET_CLEARED)
	@release=$(RING_CORE_RESET_DIR)/release; \
	$(call ring_core_reset_copy,$$release,$(RING_CORE_RESET_RTL)); \
	patch -s -d $$release -p1 < $(RING_CORE_RESET_CLEARED) || { echo "ring core reset self-test: $(RING_CORE_RESET_CLEARED) does not apply"; exit 1; }; \
	$(call ring_core_reset_netlist,$$release); \
	$(call ring_core_reset_start,$$release,20,A,1,20ps_A_1,) \
	$(call ring_core_reset_start,$$release,20,B,1,20ps_B_1,) \
	selftest=$(RING_CORE_RESET_DIR)/selftest; \
	$(call ring_core_reset_copy,$$selftest,$(RING_CORE_RESET_RTL)); \
	$(call ring_core_reset_netlist,$$selftest); \
	$(call ring_core_reset_start,$$selftest,20,A,1,control,$(RING_CORE_RESET_ONE_TRIAL)) \
	$(call ring_core_reset_start,$$selftest,20,A,1,dropped,$(RING_CORE_RESET_ONE_TRIAL) +drop_response=1) \
	wait; \
	failed=0; \
	for test_case in A B; do \
	  log=$$release/logs/20ps_$${test_case}_1.log; \
	  $(call ring_core_reset_verdict,$$log); \
	  echo "cleared synchronizer, 20 ps, $$(grep -m 1 '^SUMMARY' $$log | sed 's/^SUMMARY //')"; \
	  if [ "$$verdict" = pass ] || ! grep -q "$(RING_CORE_RESET_NO_RESPONSE)" $$log; then \
	    failed=$$((failed + 1)); \
	    echo "ring core reset self-test: case $$test_case did not fail with the cleared synchronizer and an access left unanswered"; \
	  else \
	    grep -m 1 "$(RING_CORE_RESET_NO_RESPONSE)" $$log | cut -c 1-160 | sed 's/^/  /'; \
	  fi; \
	done; \
	$(call ring_core_reset_verdict,$$selftest/logs/control.log); \
	if [ "$$verdict" != pass ]; then \
	  failed=$$((failed + 1)); echo "ring core reset self-test: the control trial failed, $$verdict"; \
	fi; \
	$(call ring_core_reset_verdict,$$selftest/logs/dropped.log); \
	if [ "$$verdict" = pass ] || ! grep -q "$(RING_CORE_RESET_NO_RESPONSE)" $$selftest/logs/dropped.log; then \
	  failed=$$((failed + 1)); echo "ring core reset self-test: the missed response was not found"; \
	else \
	  echo "ring core reset self-test: the control trial passes and the missed response fails it"; \
	fi; \
	[ $$failed -eq 0 ]

# The mutant drops the node's wait of one edge after acknowledge has fallen. It is killed when
# some run fails, and a mutant that survives fails the target.
ring-core-reset-mutant: $(RING_CORE_RESET_SOURCES) $(RING_CORE_RESET_MUTANT)
	@mutant=$(RING_CORE_RESET_DIR)/mutant; \
	$(call ring_core_reset_copy,$$mutant,$(RING_CORE_RESET_RTL)); \
	patch -s -d $$mutant -p1 < $(RING_CORE_RESET_MUTANT) || { echo "ring core reset: the mutant does not apply"; exit 1; }; \
	$(call ring_core_reset_netlist,$$mutant); \
	$(call ring_core_reset_runs,$$mutant); \
	$(call ring_core_reset_report,$$mutant); \
	if [ $$failed -eq 0 ]; then echo "ring core reset: mutant $(RING_CORE_RESET_MUTANT) survived"; exit 1; fi; \
	echo "ring core reset: mutant $(RING_CORE_RESET_MUTANT) killed by $$failed of $$(echo $$names | wc -w) runs"
