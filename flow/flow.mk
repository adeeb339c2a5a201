# Synthesis, floorplan, placement and their checks

include tools/tools.mk

BUILD_DIR ?= build/rfc
DEC_LANES ?= 2
RTL_FILES ?= rtl/rfc_pkg.sv $(filter-out rtl/rfc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/rfc_func.sdc
LAYOUT_ENV = BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(FLOW_SDC)

.PHONY: synth floorplan place equiv early check-floorplan

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.def
place: $(BUILD_DIR)/3_place.def

$(BUILD_DIR)/synth.v: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(BUILD_DIR)
	$(SYNTHESIZE) $@ $(BUILD_DIR) $(DEC_LANES) $(RTL_FILES) > $(BUILD_DIR)/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth.log; false)
	grep '^synthesis:' $(BUILD_DIR)/synth.log

$(BUILD_DIR)/2_floorplan.def: $(BUILD_DIR)/synth.v $(FLOW_SDC) flow/load.tcl flow/checks.tcl flow/floorplan.tcl \
    flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
	$(LAYOUT_ENV) $(LAYOUT) flow/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1 || (tail -20 $(BUILD_DIR)/floorplan.log; false)

$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/2_floorplan.def flow/place.tcl flow/scan_stitch.tcl
	$(LAYOUT_ENV) $(LAYOUT) flow/place.tcl > $(BUILD_DIR)/place.log 2>&1 || (tail -20 $(BUILD_DIR)/place.log; false)
	cat $(BUILD_DIR)/reports/3_place_wns.txt

equiv: $(BUILD_DIR)/3_place.def
	$(EQUIVALENCE) $(BUILD_DIR) $(DEC_LANES) $(RTL_FILES)

early: $(BUILD_DIR)/3_place.def
	signoff run signoff/rfc.toml --early $(BUILD_DIR)/3_place.def

check-floorplan: $(BUILD_DIR)/3_place.def
	BUILD_DIR=$(BUILD_DIR) openroad -exit -no_init scripts/check_floorplan.tcl
