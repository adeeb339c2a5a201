# ECO 2 on the routed layout of release 1.3, in its own build folder

ECO_DIR := build/eco2
ECO_SRC := $(ECO_DIR)/src
ECO_START := build/rfc
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL = $(ECO_SRC)/rtl/rfc_pkg.sv $(filter-out $(ECO_SRC)/rtl/rfc_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_TB = $(addprefix $(ECO_SRC)/,tb/rfc_model_pkg.sv tb/rfc_axi_mem.sv tb/rfc_ring_master.sv tb/rfc_tb.sv)

# The change's tests also run as later phases of the locked runs (registers, backpressure,
# core_reset and ring_reset), which is how eco/design.json runs them, and here each runs alone.
# A base write taken while idle behaves as in release 1.3, so base_idle is left out of the runs
# that must fail there.
ECO_START_RUNS ?= base_refused:21 base_clear:24 base_core_reset:22 base_ring_reset:23 base_held_responses:26
ECO_RUNS ?= $(ECO_START_RUNS) base_idle:25

.PHONY: eco eco-sources eco-bench eco-bench-start

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v
eco-sources: $(ECO_SRC)/applied

# The patches apply to copies, so rtl/ and tb/ keep building release 1.3.
$(ECO_SRC)/applied: $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

# synthesis of the patched RTL, which the ECO's netlist must equal
$(ECO_DIR)/synth.v: $(ECO_SRC)/applied $(FLOW_SDC) tools/synth.tcl
	$(SYNTHESIZE) $@ $(ECO_DIR) $(DEC_LANES) $(ECO_RTL) > $(ECO_DIR)/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth.log; false)
	grep '^synthesis:' $(ECO_DIR)/synth.log

# metal-only change on the spares of the routed layout
$(ECO_DIR)/final.def: $(ECO_START)/final.def eco/eco2.tcl flow/load_corners.tcl
	mkdir -p $(ECO_DIR)
	START_DIR=$(ECO_START) BUILD_DIR=$(ECO_DIR) SDC_FILE=$(FLOW_SDC) $(LAYOUT) eco/eco2.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/eco.log; false)
	grep '^eco ' $(ECO_DIR)/eco.log

# The macros ship no layout, so their cells stay empty in the GDS.
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(foreach vt,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fake.*' $< $@

# the patched testbench on the patched RTL, locked runs and the change's own
eco-bench: $(ECO_SRC)/applied
	$(MAKE) bench-verilator BENCH_DIR=$(ECO_DIR)/bench BENCH_RTL="$(ECO_RTL)" BENCH_TB="$(ECO_TB)" \
	  BENCH_RUNS="$(BENCH_RUNS) $(ECO_RUNS)"

# The change's runs on release 1.3's RTL must fail, each of them.
eco-bench-start: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory bench-verilator BENCH_DIR=$(ECO_DIR)/bench_start BENCH_TB="$(ECO_TB)" \
	  BENCH_RUNS="$(ECO_START_RUNS)" > $(ECO_DIR)/bench_start.log 2>&1; \
	cat $(ECO_DIR)/bench_start.log; \
	passed=$$(grep -c '^pass ' $(ECO_DIR)/bench_start.log); \
	failed=$$(grep -c '^FAIL ' $(ECO_DIR)/bench_start.log); \
	if [ $$passed -eq 0 ] && [ $$failed -eq $(words $(ECO_START_RUNS)) ]; then \
	  echo "release 1.3 fails all $$failed runs of the change"; \
	else \
	  echo "release 1.3 passes $$passed of the change's $(words $(ECO_START_RUNS)) runs"; exit 1; \
	fi

# Hand mutants of the change (eco/mutants.txt), each on a copy of the patched RTL
# with the patched testbench: the change's runs first, then the locked runs.
# The control mutant must pass and every other must fail a run.
ECO_MUTANTS_DIR := $(ECO_DIR)/mutants
ECO_MUTANT_PARALLEL ?= 3
ECO_MUTANT_ARGS = --src $(ECO_SRC) --tb $(notdir $(ECO_TB)) --runs $(ECO_RUNS) $(BENCH_RUNS) \
  --parallel $(ECO_MUTANT_PARALLEL) --jobs $(BENCH_JOBS)
.PHONY: eco-mutants eco-mutants-selftest
eco-mutants: $(ECO_SRC)/applied eco/mutants.txt eco/mutants.py
	mkdir -p $(ECO_DIR)/reports
	python3 eco/mutants.py --list eco/mutants.txt --out $(ECO_MUTANTS_DIR) \
	  --report $(ECO_DIR)/reports/eco2_mutants.txt $(ECO_MUTANT_ARGS)

# The runner must fail on a line that is not in the RTL and on a mutant that
# changes nothing, which survives.
eco-mutants-selftest: $(ECO_SRC)/applied eco/mutants.py
	mkdir -p $(ECO_DIR)/mutants_break
	printf '%s\n' 'none | assign base_write_taken = base_write && idle; | 1 | assign base_write_taken = base_write && idle;' \
	  'not_there | assign base_write_taken = base_write || idle; | 1 | assign base_write_taken = 1'"'"'b0;' \
	  'comment_only | assign base_write_taken = base_write && idle; | 1 | assign base_write_taken = base_write && idle; // same' \
	  > $(ECO_DIR)/mutants_break/list.txt
	@if python3 eco/mutants.py --list $(ECO_DIR)/mutants_break/list.txt --out $(ECO_DIR)/mutants_break \
	   --report $(ECO_DIR)/mutants_break/report.txt $(ECO_MUTANT_ARGS) > $(ECO_DIR)/mutants_break/log.txt 2>&1; then \
	  echo "eco mutants passed a list with a missing line and a surviving mutant"; exit 1; \
	fi
	@grep '^error    not_there: not applied' $(ECO_DIR)/mutants_break/report.txt
	@grep '^survived comment_only' $(ECO_DIR)/mutants_break/report.txt
	@grep -q '^eco mutants: FAIL' $(ECO_DIR)/mutants_break/report.txt
	@echo "eco mutants self-test passed: a missing line and a survivor fail the run"

# The fanout check must stop the script on the write term that the base
# loads share with CTRL and STATUS.
.PHONY: eco-fanout-selftest
eco-fanout-selftest: $(ECO_START)/final.def eco/eco2.tcl
	mkdir -p $(ECO_DIR)/fanout_break
	@if ECO_FANOUT_BREAK=1 START_DIR=$(ECO_START) BUILD_DIR=$(ECO_DIR)/fanout_break SDC_FILE=$(FLOW_SDC) \
	   $(LAYOUT) eco/eco2.tcl > $(ECO_DIR)/fanout_break/eco.log 2>&1; then \
	  echo "eco fanout check passed the shared write term"; exit 1; \
	fi
	@grep -o 'eco fanout check: shared write term .* outside the bases.*' $(ECO_DIR)/fanout_break/eco.log
	@grep -q 'u_regs.drain' $(ECO_DIR)/fanout_break/eco.log
	@echo "eco fanout self-test passed: the shared write term stops the script"

# The project's checks on the ECO layout, then its sign-off. The checks run
# with BUILD_DIR in a folder of their own, so that no flow rule can take the
# ECO layout for a stage of the flow.
.PHONY: signoff-eco eco-checks
signoff-eco: eco
	$(MAKE) eco-bench-start eco-fanout-selftest
	$(MAKE) eco-checks
	$(call signoff_run,rfc_eco2)
	$(MAKE) eco-paths
	$(MAKE) hold-report BUILD_DIR=$(ECO_CHECK_DIR) REPORT_DIR=$(ECO_DIR)/reports HOLD_REPORT_DEF=$(ECO_DIR)/final.def \
	  HOLD_REPORT_SPEF=build/signoff/rfc_eco2/parasitics/FF.spef

eco-checks: $(ECO_DIR)/final.def $(ECO_DIR)/synth.v
	mkdir -p $(ECO_CHECK_DIR)/reports
	cp $(ECO_DIR)/synth.v $(ECO_CHECK_DIR)/synth.v
	$(MAKE) check-floorplan BUILD_DIR=$(ECO_CHECK_DIR) FLOORPLAN_CHECK_DEF=$(ECO_DIR)/final.def
	$(MAKE) clock-report clock-report-selftest BUILD_DIR=$(ECO_CHECK_DIR) REPORT_DIR=$(ECO_DIR)/reports \
	  CLOCK_REPORT_DEF=$(ECO_DIR)/final.def
	$(MAKE) scan-flush scan-flush-selftest xcheck xcheck-selftest DFT_DIR=$(ECO_DIR)/dft DFT_DEF=$(ECO_DIR)/final.def
	$(MAKE) spare-report spare-report-selftest BUILD_DIR=$(ECO_CHECK_DIR) REPORT_DIR=$(ECO_DIR)/reports \
	  SPARE_REPORT_DEF=$(ECO_DIR)/final.def

# worst slack through the change's cells, on sign-off's parasitics
ECO_PATHS_SIGNOFF ?= build/signoff/rfc_eco2
.PHONY: eco-paths
eco-paths: $(ECO_DIR)/final.def eco/change_paths.tcl
	rm -f $(ECO_DIR)/reports/change_paths.txt
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    DEF_FILE=$(ECO_DIR)/final.def SPEF_FILE=$(ECO_PATHS_SIGNOFF)/parasitics/$$corner.spef CORNER=$$corner MODE=$$mode \
	      CELLS_FILE=$(ECO_DIR)/reports/eco2_spares.txt REPORT_FILE=$(ECO_DIR)/reports/change_paths_$${mode}_$$corner.txt \
	      openroad -exit -no_init eco/change_paths.tcl > $(ECO_DIR)/reports/change_paths_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(ECO_DIR)/reports/change_paths_$${mode}_$$corner.log; exit 1; }; \
	    cat $(ECO_DIR)/reports/change_paths_$${mode}_$$corner.txt >> $(ECO_DIR)/reports/change_paths.txt; \
	  done; \
	done
	cat $(ECO_DIR)/reports/change_paths.txt

# picture of the ECO layout with the spares that the change uses marked, as
# doc/eco2_layout.png shows it
ECO_IMAGE ?= $(ECO_DIR)/layout.png
.PHONY: eco-image
eco-image: $(ECO_DIR)/final.def scripts/layout_image.py
	used=$$(awk 'NR > 1 {print $$2}' $(ECO_DIR)/reports/eco2_spares.txt | paste -sd'|'); \
	test -n "$$used" && \
	$(PYTHON_EXE) scripts/layout_image.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  --mark "^($$used)$$" --mark-label "spare cells of the change" $< $(ECO_IMAGE)
