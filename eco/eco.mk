# ECO 1 on the routed layout of release 1.0, in its own build folder

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL = $(ECO_SRC)/rtl/rfc_pkg.sv $(filter-out $(ECO_SRC)/rtl/rfc_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: eco eco-sources eco-bench eco-image

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v
eco-sources: $(ECO_SRC)/applied

# The patches apply to copies, so rtl/ and tb/ keep building release 1.0.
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

$(ECO_DIR)/final.def: $(BUILD_DIR)/final.def eco/eco1.tcl $(FLOW_SDC) flow/load_corners.tcl flow/checks.tcl
	mkdir -p $(ECO_DIR)
	START_DIR=$(BUILD_DIR) BUILD_DIR=$(ECO_DIR) SDC_FILE=$(FLOW_SDC) $(LAYOUT) eco/eco1.tcl > $(ECO_DIR)/eco.log 2>&1 \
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

# the patched testbench on the patched RTL
eco-bench: $(ECO_SRC)/applied
	$(MAKE) bench-verilator BENCH_DIR=$(ECO_DIR)/bench BENCH_RTL="$(ECO_RTL)" \
	  BENCH_TB="$(addprefix $(ECO_SRC)/,tb/rfc_model_pkg.sv tb/rfc_axi_mem.sv tb/rfc_ring_master.sv tb/rfc_tb.sv)"

# picture of the ECO's layout with its new cells marked, as doc/eco1_layout.png shows it
ECO_CELLS := eco1_.*|u_axi_rd\.header_error_q\$$.*|g_dec\[[0-9]\]\.u_dec_lane\.(end_)?error_q\$$.*
eco-image: $(ECO_DIR)/final.def scripts/layout_image.py
	$(PYTHON_EXE) scripts/layout_image.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach macro,fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64,--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  --mark '$(ECO_CELLS)' --mark-label "cells of ECO 1" $< $(ECO_DIR)/layout.png
