# Synthesis, floorplan, placement, clock tree, routing and their checks

include tools/tools.mk

BUILD_DIR ?= build/rfc
DEC_LANES ?= 2
RTL_FILES ?= rtl/rfc_pkg.sv $(filter-out rtl/rfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/rfc_func.sdc
LAYOUT_ENV = BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(FLOW_SDC)

# functional core_clk period of the grade that a layout is closed at, read by
# the constraints; a build folder is rebuilt from synthesis when it changes.
# Release 2.0 closes its one layout at the 1066 MHz grade's 937.5 ps and signs
# it off at both grades.
CORE_PERIOD_PS ?= 937.5
export CORE_PERIOD_PS
PERIOD_STAMP = $(BUILD_DIR)/core_period_ps
$(shell mkdir -p $(BUILD_DIR) && (test "$$(cat $(PERIOD_STAMP) 2>/dev/null)" = "$(CORE_PERIOD_PS)" || echo $(CORE_PERIOD_PS) > $(PERIOD_STAMP)))

# Trial of the 1066 MHz grade: the flow of release 1.3 at 937.5 ps through
# global route, in a build folder of its own
TRIAL_DIR := build/trial_1066
.PHONY: trial-1066
trial-1066:
	$(MAKE) BUILD_DIR=$(TRIAL_DIR) CORE_PERIOD_PS=937.5 $(TRIAL_DIR)/5_1_grt.def

.PHONY: synth floorplan place cts route eco final gds clock-report clock-report-selftest hold-report equiv early check-floorplan layout-image

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.def
place: $(BUILD_DIR)/3_place.def
cts: $(BUILD_DIR)/4_cts.def
route: $(BUILD_DIR)/5_2_route.def
eco: $(BUILD_DIR)/5_3_eco.def
final: $(BUILD_DIR)/final.def
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/synth.v: $(RTL_FILES) $(FLOW_SDC) $(PERIOD_STAMP) tools/synth.tcl
	mkdir -p $(BUILD_DIR)
	$(SYNTHESIZE) $@ $(BUILD_DIR) $(DEC_LANES) $(RTL_FILES) > $(BUILD_DIR)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth.log; false)
	grep '^synthesis:' $(BUILD_DIR)/synth.log

$(BUILD_DIR)/2_floorplan.def: $(BUILD_DIR)/synth.v $(FLOW_SDC) flow/load.tcl flow/checks.tcl flow/floorplan.tcl \
    flow/macros.tcl flow/pins.tcl flow/pin_positions.tcl flow/pdn.tcl flow/scan_swap.tcl
	$(LAYOUT_ENV) $(LAYOUT) flow/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1 || (tail -20 $(BUILD_DIR)/floorplan.log; false)

$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/2_floorplan.def flow/place.tcl flow/dont_use.tcl flow/spares.tcl flow/scan_stitch.tcl
	$(LAYOUT_ENV) $(LAYOUT) flow/place.tcl > $(BUILD_DIR)/place.log 2>&1 || (tail -20 $(BUILD_DIR)/place.log; false)
	grep '^spares: ' $(BUILD_DIR)/place.log
	cat $(BUILD_DIR)/reports/3_place_wns.txt

$(BUILD_DIR)/4_1_tree.def: $(BUILD_DIR)/3_place.def flow/load_corners.tcl flow/dont_use.tcl flow/cts.tcl flow/scan_reorder.tcl
	$(LAYOUT_ENV) $(LAYOUT) flow/cts.tcl > $(BUILD_DIR)/cts.log 2>&1 || (tail -20 $(BUILD_DIR)/cts.log; false)
	grep '^sram clock ' $(BUILD_DIR)/cts.log

$(BUILD_DIR)/4_cts.def: $(BUILD_DIR)/4_1_tree.def flow/dont_use.tcl flow/cts_repair.tcl
	$(LAYOUT_ENV) $(LAYOUT) flow/cts_repair.tcl > $(BUILD_DIR)/cts_repair.log 2>&1 || (tail -20 $(BUILD_DIR)/cts_repair.log; false)
	cat $(BUILD_DIR)/reports/4_cts_timing.txt

$(BUILD_DIR)/5_1_grt.def: $(BUILD_DIR)/4_cts.def flow/dont_use.tcl flow/global_route.tcl
	$(LAYOUT_ENV) $(LAYOUT) flow/global_route.tcl > $(BUILD_DIR)/global_route.log 2>&1 || (tail -20 $(BUILD_DIR)/global_route.log; false)
	grep 'GRT-0018' $(BUILD_DIR)/global_route.log

$(BUILD_DIR)/5_2_route.def: $(BUILD_DIR)/5_1_grt.def flow/dont_use.tcl flow/detail_route.tcl
	$(LAYOUT_ENV) $(LAYOUT) flow/detail_route.tcl > $(BUILD_DIR)/detail_route.log 2>&1 || (tail -20 $(BUILD_DIR)/detail_route.log; false)
	grep 'DRT-0199' $(BUILD_DIR)/detail_route.log | tail -1

# Violations left on the extracted wires are repaired on the routed layout,
# and only the nets of the cells that the repair adds or changes are routed again.
$(BUILD_DIR)/5_3_eco.def: $(BUILD_DIR)/5_2_route.def flow/dont_use.tcl flow/eco.tcl
	$(LAYOUT_ENV) $(LAYOUT) flow/eco.tcl > $(BUILD_DIR)/eco.log 2>&1 || (tail -20 $(BUILD_DIR)/eco.log; false)
	grep '^eco: ' $(BUILD_DIR)/eco.log

$(BUILD_DIR)/final.def: $(BUILD_DIR)/5_3_eco.def flow/final.tcl
	$(LAYOUT_ENV) $(LAYOUT) flow/final.tcl > $(BUILD_DIR)/final.log 2>&1 || (tail -20 $(BUILD_DIR)/final.log; false)
	grep '^final checks' $(BUILD_DIR)/final.log

# The macros ship no layout, so their cells stay empty in the GDS.
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(foreach vt,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fake.*' $< $@

# picture of the macros, cell density, clock trunk, pins and spare cells, as
# doc/layout.png shows it
LAYOUT_IMAGE ?= $(BUILD_DIR)/layout.png
layout-image: $(BUILD_DIR)/final.def scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  --mark 'spare_.*' --mark-label "spare cells" $< $(LAYOUT_IMAGE)

# clock tree, cell shares and the SRAM table of the latest layout
CLOCK_REPORT_DEF ?= $(lastword $(wildcard $(BUILD_DIR)/4_cts.def $(BUILD_DIR)/5_2_route.def $(BUILD_DIR)/final.def))
REPORT_DIR = $(BUILD_DIR)/reports
clock-report:
	@test -n "$(CLOCK_REPORT_DEF)" || (echo "no layout with a clock tree in $(BUILD_DIR)"; false)
	mkdir -p $(REPORT_DIR)
	DEF_FILE=$(CLOCK_REPORT_DEF) REPORT_FILE=$(REPORT_DIR)/clock_tree.txt openroad -exit -no_init scripts/clock_tree_report.tcl \
	  > $(REPORT_DIR)/clock_tree.log 2>&1 || (tail -20 $(REPORT_DIR)/clock_tree.log; false)
	DEF_FILE=$(CLOCK_REPORT_DEF) REPORT_FILE=$(REPORT_DIR)/cell_shares.txt openroad -exit -no_init scripts/cell_share_report.tcl \
	  > $(REPORT_DIR)/cell_shares.log 2>&1 || (tail -20 $(REPORT_DIR)/cell_shares.log; false)
	for corner in slow fast; do \
	  CORNER=$$corner DEF_FILE=$(CLOCK_REPORT_DEF) REPORT_FILE=$(REPORT_DIR)/sram_table_$$corner.txt openroad -exit -no_init scripts/sram_table.tcl \
	    > $(REPORT_DIR)/sram_table_$$corner.log 2>&1 || { tail -20 $(REPORT_DIR)/sram_table_$$corner.log; exit 1; }; \
	done
	cat $(REPORT_DIR)/clock_tree.txt $(REPORT_DIR)/cell_shares.txt $(REPORT_DIR)/sram_table_slow.txt $(REPORT_DIR)/sram_table_fast.txt
	@failed=""; \
	for corner in slow typical; do \
	  rm -f $(REPORT_DIR)/clock_slew_$$corner.txt; \
	  CORNER=$$corner DEF_FILE=$(CLOCK_REPORT_DEF) REPORT_FILE=$(REPORT_DIR)/clock_slew_$$corner.txt openroad -exit -no_init scripts/clock_slew_report.tcl \
	    > $(REPORT_DIR)/clock_slew_$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep -H '^clock_pin_slew_ps' $(REPORT_DIR)/clock_slew_$$corner.txt || { tail -20 $(REPORT_DIR)/clock_slew_$$corner.log; failed="$$failed $$corner"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "clock pin slew failed at:$$failed"; exit 1; fi

# doc/sram_clock_table.rst from the SRAM tables of the last clock-report;
# LAYOUT_COMMIT names the commit that the layout in BUILD_DIR was built from
.PHONY: sram-table-doc
SRAM_TABLE_DOC ?= doc/sram_clock_table.rst
sram-table-doc: scripts/sram_table_doc.py
	@test -n "$(LAYOUT_COMMIT)" || (echo "set LAYOUT_COMMIT to the commit of the layout in $(BUILD_DIR)"; false)
	$(PYTHON_EXE) scripts/sram_table_doc.py --slow $(REPORT_DIR)/sram_table_slow.txt --fast $(REPORT_DIR)/sram_table_fast.txt \
	  --commit $(LAYOUT_COMMIT) --output $(SRAM_TABLE_DOC)

# passes only if every script of clock-report fails on a broken copy of the layout
BROKEN_CLOCK_DIR = $(BUILD_DIR)/clock_broken
clock-report-selftest:
	@test -n "$(CLOCK_REPORT_DEF)" || (echo "no layout with a clock tree in $(BUILD_DIR)"; false)
	mkdir -p $(BROKEN_CLOCK_DIR)
	DEF_FILE=$(CLOCK_REPORT_DEF) BROKEN_DEF=$(BROKEN_CLOCK_DIR)/broken.def openroad -exit -no_init scripts/clock_report_break.tcl \
	  > $(BROKEN_CLOCK_DIR)/break.log 2>&1 || (tail -20 $(BROKEN_CLOCK_DIR)/break.log; false)
	@grep '^broken layout' $(BROKEN_CLOCK_DIR)/break.log
	@failed=""; \
	for script in clock_tree_report cell_share_report sram_table clock_slew_report; do \
	  if DEF_FILE=$(BROKEN_CLOCK_DIR)/broken.def REPORT_FILE=$(BROKEN_CLOCK_DIR)/$$script.txt \
	     openroad -exit -no_init scripts/$$script.tcl > $(BROKEN_CLOCK_DIR)/$$script.log 2>&1; then \
	    echo "$$script passed the broken layout"; failed="$$failed $$script"; \
	  fi; \
	done; \
	for item in insertion_delay_ps skew_ps insertion_margin_ps skew_margin_ps hold_buffer_area_pct slvt_cells_pct sram_slack clock_pin_slew_ps; do \
	  grep -h "^$$item .*FAIL" $(BROKEN_CLOCK_DIR)/*.txt || { echo "$$item did not fail"; failed="$$failed $$item"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "clock report self-test FAILED:$$failed"; exit 1; fi; \
	echo "clock report self-test passed: every script fails the broken layout"

equiv: $(BUILD_DIR)/3_place.def
	$(EQUIVALENCE) $(BUILD_DIR) $(DEC_LANES) $(RTL_FILES)

early: $(BUILD_DIR)/3_place.def
	signoff run signoff/rfc.toml --early $(BUILD_DIR)/3_place.def

FLOORPLAN_CHECK_DEF ?= $(BUILD_DIR)/3_place.def
check-floorplan: $(FLOORPLAN_CHECK_DEF)
	BUILD_DIR=$(BUILD_DIR) PLACED_DEF=$(FLOORPLAN_CHECK_DEF) openroad -exit -no_init scripts/check_floorplan.tcl

# passes only if the floorplan check fails on a copy of the placed layout
# with recon_data[0] of the pin table and ring_node_id[0], placed after it,
# each moved by one track (0.144 um) along its edge, chain 7 two spare flops
# longer and one spare flop off its tie net on no chain
BROKEN_PIN_DIR = $(BUILD_DIR)/pin_broken
.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(BUILD_DIR)/3_place.def
	mkdir -p $(BROKEN_PIN_DIR)
	awk '/^ *- recon_data\[0\] \+ NET/ {pin = 1} /^ *- ring_node_id\[0\] \+ NET/ {pin = 2} \
	  pin == 1 && /\+ FIXED \(/ {$$4 = $$4 + 144; pin = 0; moved++} \
	  pin == 2 && /\+ FIXED \(/ {$$5 = $$5 - 144; pin = 0; moved++} {print} \
	  END {if (moved != 2) exit 1}' $< > $(BROKEN_PIN_DIR)/3_place.def
	@if FLOORPLAN_BREAK=1 BUILD_DIR=$(BUILD_DIR) PLACED_DEF=$(BROKEN_PIN_DIR)/3_place.def \
	   openroad -exit -no_init scripts/check_floorplan.tcl > $(BROKEN_PIN_DIR)/check.log 2>&1; then \
	  echo "floorplan check passed the damaged layout"; exit 1; \
	fi
	@grep '^damaged copy' $(BROKEN_PIN_DIR)/check.log
	@failed=""; \
	for finding in 'port recon_data\[0\] is ' 'port ring_node_id\[0\] is ' 'chains differ by more than one flop: ' '1 scan flops are on no chain'; do \
	  grep "^FAIL $$finding" $(BROKEN_PIN_DIR)/check.log || failed="$$failed '$$finding'"; \
	done; \
	if [ -n "$$failed" ]; then echo "floorplan check self-test FAILED, not found:$$failed"; tail -5 $(BROKEN_PIN_DIR)/check.log; exit 1; fi; \
	echo "floorplan check self-test passed: the damaged layout fails on all four findings"

# spare cells by group, kind, place and unit, and the used ones with the nets
# they drive; fails on a movable spare, a used spare on another group's tie
# net or beside another driver, a spare flop off its tie net but off the
# chains or on a chain without scan enable, and a register farther than 25 um
# from every group
SPARE_REPORT_DEF ?= $(lastword $(wildcard $(BUILD_DIR)/3_place.def $(BUILD_DIR)/final.def))
.PHONY: spare-report spare-report-selftest
spare-report:
	@test -n "$(SPARE_REPORT_DEF)" || (echo "no placed layout in $(BUILD_DIR)"; false)
	mkdir -p $(REPORT_DIR)
	DEF_FILE=$(SPARE_REPORT_DEF) REPORT_FILE=$(REPORT_DIR)/spares.txt openroad -exit -no_init scripts/spare_report.tcl \
	  > $(REPORT_DIR)/spares.log 2>&1 || (tail -20 $(REPORT_DIR)/spares.log; false)
	sed -n '/^Groups by unit/,$$p' $(REPORT_DIR)/spares.txt

# passes only if the report fails on a damaged copy of the layout
spare-report-selftest:
	@test -n "$(SPARE_REPORT_DEF)" || (echo "no placed layout in $(BUILD_DIR)"; false)
	mkdir -p $(REPORT_DIR)
	@if SPARE_BREAK=1 DEF_FILE=$(SPARE_REPORT_DEF) REPORT_FILE=$(REPORT_DIR)/spares_broken.txt \
	   openroad -exit -no_init scripts/spare_report.tcl > $(REPORT_DIR)/spares_broken.log 2>&1; then \
	  echo "spare report passed the damaged layout"; exit 1; \
	fi
	@grep '^damaged copy' $(REPORT_DIR)/spares_broken.log
	@failed=""; \
	for finding in 'is PLACED, not fixed' '/Y drives core_rst_n, which has another driver' 'from the nearest spare group' \
	    '/A is on spare_g[0-9]*_low, a tie net of group' 'left its tie net on SI but is on no scan chain' \
	    'is on scan chain 0, but its SE is on spare_g[0-9]*_low'; do \
	  grep -q -- "$$finding" $(REPORT_DIR)/spares_broken.txt || failed="$$failed '$$finding'"; \
	done; \
	if [ -n "$$failed" ]; then echo "spare report self-test FAILED, not found:$$failed"; exit 1; fi; \
	echo "spare report self-test passed: the damaged layout fails on all six findings"

# The pin table that the floorplan places the pins from, generated from the
# routed DEF of a release (PIN_TABLE_DEF, described by PIN_TABLE_SOURCE). It
# was made from release 1.0's layout.
.PHONY: pin-table
pin-table:
	@test -n "$(PIN_TABLE_DEF)" || (echo "set PIN_TABLE_DEF to the routed DEF whose pins the block keeps"; false)
	@test -n "$(PIN_TABLE_SOURCE)" || (echo "set PIN_TABLE_SOURCE to a description of that DEF"; false)
	python3 scripts/pin_table.py $(PIN_TABLE_DEF) flow/pin_positions.tcl --source "$(PIN_TABLE_SOURCE)"
