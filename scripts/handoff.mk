# Hand-off views of the routed block for SoC integration

# The layout is the one that make signoff builds, unless HANDOFF_BUILD names
# another with its own SIGNOFF_DIR and HANDOFF_DIR.
HANDOFF_BUILD ?= build/rfc
HANDOFF_DIR ?= build/handoff
SIGNOFF_DIR ?= build/signoff/rfc
HANDOFF_CHECK = $(HANDOFF_DIR)/check
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rfc_$(corner).spef)
HANDOFF_SRAM_TABLES := sram_table_slow.txt sram_table_fast.txt
HANDOFF_VIEWS = rfc.gds rfc.lef rfc.v rfc_lvs.v \
  $(foreach corner,$(HANDOFF_CORNERS),rfc_$(corner).lib rfc_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),rfc_$(mode).sdc) rfc_func_timing_model.sdc $(HANDOFF_SRAM_TABLES) sram_clock_table.rst
HANDOFF_INPUTS = $(HANDOFF_BUILD)/final.def $(HANDOFF_BUILD)/final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_DIR)/parasitics/$(corner).spef) \
  $(addprefix $(HANDOFF_BUILD)/reports/,$(HANDOFF_SRAM_TABLES)) doc/sram_clock_table.rst

# ports at which the timing models are compared with the block, and the
# largest difference allowed, in ps
HANDOFF_PORTS := fetch_req_valid fetch_req_tile_x[0] recon_valid recon_data[0] axi_rvalid axi_arvalid fetch_rsp_valid recon_ready
HANDOFF_BOUND_PS := 10
HANDOFF_CLOSE_PS := 100

# The views are built afresh from the layout in HANDOFF_BUILD and the parasitics
# of the sign-off run, so that no view of an older layout is left behind.
.PHONY: handoff handoff-inputs handoff-views
handoff: handoff-inputs
	rm -rf $(HANDOFF_DIR)
	$(MAKE) handoff-views
	@failed=""; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ -s $(HANDOFF_DIR)/$$view ]; then ls -l $(HANDOFF_DIR)/$$view; else failed="$$failed $$view"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "missing or empty views:$$failed"; exit 1; fi; \
	echo "hand-off views of $(HANDOFF_BUILD) in $(HANDOFF_DIR)"

# make signoff records the sha256 of the layout that the sign-off run read
# beside its parasitics, and the layout must still have it. File times are
# no guide, because a checkout or a rebuild of the same layout rewrites them.
handoff-inputs:
	@missing=""; \
	for input in $(HANDOFF_INPUTS) $(SIGNOFF_DIR)/layout.sha256; do \
	  [ -s $$input ] || missing="$$missing $$input"; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "missing or empty inputs:$$missing (make signoff and make sram-table-doc write them)"; exit 1; \
	fi; \
	recorded=$$(cut -d' ' -f1 $(SIGNOFF_DIR)/layout.sha256); \
	current=$$(sha256sum < $(HANDOFF_BUILD)/final.def | cut -d' ' -f1); \
	if [ "$$recorded" != "$$current" ]; then \
	  echo "the parasitics in $(SIGNOFF_DIR) come from another layout than $(HANDOFF_BUILD)/final.def: run make signoff"; \
	  echo "  sha256 recorded by the sign-off run: $$recorded"; \
	  echo "  sha256 of $(HANDOFF_BUILD)/final.def: $$current"; \
	  exit 1; \
	fi; \
	echo "parasitics in $(SIGNOFF_DIR) match $(HANDOFF_BUILD)/final.def (sha256 $$current)"

handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/model_$(corner).txt) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/sdc_$(mode).txt)

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)): | $(HANDOFF_CHECK)
$(HANDOFF_CHECK):
	mkdir -p $@

# layout, and the per-SRAM clock tables
$(HANDOFF_DIR)/rfc.gds:
	cp $(HANDOFF_BUILD)/final.gds $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SRAM_TABLES)):
	cp $(HANDOFF_BUILD)/reports/$(@F) $@

$(HANDOFF_DIR)/sram_clock_table.rst: doc/sram_clock_table.rst
	cp $< $@

# abstract
$(HANDOFF_DIR)/rfc.lef: flow/handoff_abstract.tcl flow/handoff_load.tcl
	DEF_FILE=$(HANDOFF_BUILD)/final.def LEF_FILE=$@ $(LAYOUT) flow/handoff_abstract.tcl \
	  > $(HANDOFF_CHECK)/abstract.log 2>&1 || (tail -20 $(HANDOFF_CHECK)/abstract.log; false)
	grep '^pins \|^power \|^abstract:' $(HANDOFF_CHECK)/abstract.log

# netlists for simulation and for LVS
$(HANDOFF_DIR)/rfc.v $(HANDOFF_DIR)/rfc_lvs.v &: flow/handoff_netlist.tcl flow/handoff_load.tcl
	DEF_FILE=$(HANDOFF_BUILD)/final.def NETLIST_FILE=$(HANDOFF_DIR)/rfc.v LVS_NETLIST_FILE=$(HANDOFF_DIR)/rfc_lvs.v \
	  $(LAYOUT) flow/handoff_netlist.tcl > $(HANDOFF_CHECK)/netlist.log 2>&1 || (tail -20 $(HANDOFF_CHECK)/netlist.log; false)
	grep '^instance\|^LVS netlist' $(HANDOFF_CHECK)/netlist.log

# parasitics of the sign-off run
$(HANDOFF_SPEF): $(HANDOFF_DIR)/rfc_%.spef:
	cp $(SIGNOFF_DIR)/parasitics/$*.spef $@

# Timing views come from a copy of the functional constraints without the
# port driving cell, which the model would otherwise count into every arc
# from core_clk.
$(HANDOFF_DIR)/rfc_func_timing_model.sdc: constraints/rfc_func.sdc
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@
	! grep -n 'set_driving_cell' $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rfc_$(corner).lib): $(HANDOFF_DIR)/rfc_%.lib: \
  $(HANDOFF_DIR)/rfc_%.spef $(HANDOFF_DIR)/rfc_func_timing_model.sdc flow/handoff_timing.tcl flow/handoff_load.tcl
	DEF_FILE=$(HANDOFF_BUILD)/final.def CORNER=$* SPEF_FILE=$(HANDOFF_DIR)/rfc_$*.spef \
	  SDC_FILE=$(HANDOFF_DIR)/rfc_func_timing_model.sdc LIBERTY_FILE=$@ \
	  $(LAYOUT) flow/handoff_timing.tcl > $(HANDOFF_CHECK)/timing_$*.log 2>&1 || (tail -20 $(HANDOFF_CHECK)/timing_$*.log; false)
	grep '^worst slack\|^model' $(HANDOFF_CHECK)/timing_$*.log

# each model read back in a small top and compared with the block on the same parasitics
$(HANDOFF_CHECK)/model_%.txt: $(HANDOFF_DIR)/rfc_%.lib $(HANDOFF_DIR)/rfc_%.spef $(HANDOFF_DIR)/rfc.lef $(HANDOFF_DIR)/rfc.v \
  $(HANDOFF_DIR)/rfc_func_timing_model.sdc scripts/handoff_port_timing.tcl
	DEF_FILE=$(HANDOFF_BUILD)/final.def CORNER=$* SPEF_FILE=$(HANDOFF_DIR)/rfc_$*.spef \
	  SDC_FILE=$(HANDOFF_DIR)/rfc_func_timing_model.sdc PORTS="$(HANDOFF_PORTS)" FIGURES_FILE=$(HANDOFF_CHECK)/block_$*.txt \
	  openroad -exit -no_init scripts/handoff_port_timing.tcl > $(HANDOFF_CHECK)/block_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_CHECK)/block_$*.log; false)
	CORNER=$* LIBERTY_FILE=$(HANDOFF_DIR)/rfc_$*.lib LEF_FILE=$(HANDOFF_DIR)/rfc.lef NETLIST_FILE=$(HANDOFF_DIR)/rfc.v \
	  SDC_FILE=$(HANDOFF_DIR)/rfc_func_timing_model.sdc PORTS="$(HANDOFF_PORTS)" FIGURES_FILE=$(HANDOFF_CHECK)/model_$*.fig \
	  BLOCK_FIGURES_FILE=$(HANDOFF_CHECK)/block_$*.txt BOUND_PS=$(HANDOFF_BOUND_PS) CLOSE_PS=$(HANDOFF_CLOSE_PS) \
	  openroad -exit -no_init scripts/handoff_port_timing.tcl > $(HANDOFF_CHECK)/model_$*.log 2>&1; \
	  code=$$?; sed -n '/^port, /,$$p' $(HANDOFF_CHECK)/model_$*.log | tee $@; \
	  [ $$code -eq 0 ] || { tail -5 $(HANDOFF_CHECK)/model_$*.log; rm -f $@; false; }

# Constraints by mode, written with every number resolved, then read back on
# the netlist. OpenSTA passes no clock edge through a clock gate whose test
# enable is held at 1, as in shift mode, because of the condition on the
# gate's clock arc in the kit's libraries. The read-back therefore takes a
# copy of the sequential libraries without that condition.
HANDOFF_LIBERTY = $(HANDOFF_CHECK)/liberty
$(HANDOFF_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' $< > $@
	grep -q 'ICGx1_ASAP7' $@
	! grep -q 'when : "(ENA) + (!ENA \* SE)"' $@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/rfc_$(mode).sdc): $(HANDOFF_DIR)/rfc_%.sdc: \
  constraints/rfc_%.sdc $(HANDOFF_SPEF) scripts/handoff_sdc.tcl flow/handoff_load.tcl
	DEF_FILE=$(HANDOFF_BUILD)/final.def CORNER="$(HANDOFF_CORNERS)" SPEF_FILE="$(HANDOFF_SPEF)" MODE_SDC=$< SDC_FILE=$@ \
	  openroad -exit -no_init scripts/handoff_sdc.tcl > $(HANDOFF_CHECK)/sdc_$*_write.log 2>&1 \
	  || (tail -20 $(HANDOFF_CHECK)/sdc_$*_write.log; false)
	@! grep -n '^ *source\b' $@ || (echo "$@ still sources a file"; false)
	grep '^# Port delays\|^# the mean arrival' $@

$(HANDOFF_CHECK)/sdc_%.txt: $(HANDOFF_DIR)/rfc_%.sdc $(HANDOFF_DIR)/rfc.v $(HANDOFF_DIR)/rfc_SS.spef scripts/handoff_sdc_check.tcl \
  $(foreach vt,LVT RVT SLVT,$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
	VERILOG_FILE=$(HANDOFF_DIR)/rfc.v CORNER=SS SPEF_FILE=$(HANDOFF_DIR)/rfc_SS.spef SEQUENTIAL_LIBERTY_DIR=$(HANDOFF_LIBERTY) \
	  SDC_FILE=$< REPORT_FILE=$@ openroad -exit -no_init scripts/handoff_sdc_check.tcl > $(HANDOFF_CHECK)/sdc_$*.log 2>&1 \
	  || (tail -5 $(HANDOFF_CHECK)/sdc_$*.log; head -20 $@; false)
	grep '^rfc_.*\.sdc:\|^worst slack' $(HANDOFF_CHECK)/sdc_$*.log
