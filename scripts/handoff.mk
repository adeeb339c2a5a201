# Hand-off views of the routed block for SoC integration

# The layout is the one that make signoff builds, unless HANDOFF_BUILD names
# another with its own sign-off folders and HANDOFF_DIR.
HANDOFF_BUILD ?= build/rfc
HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK = $(HANDOFF_DIR)/check
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# speed grades
# The one layout is signed off at both grades, so it has one GDS, abstract
# and netlist, and each grade has a folder of its own, named after its
# frequency in MHz, with the timing views, parasitics and constraints of its
# sign-off level. SIGNOFF_DIR, where given, serves every grade, which is
# meant only for a test on a layout with a single sign-off run.
HANDOFF_GRADES ?= 1066 1000
HANDOFF_LEVEL_1066 := rfc_1066
HANDOFF_PERIOD_1066 := 937.5
SIGNOFF_DIR_1066 ?= $(or $(SIGNOFF_DIR),build/signoff/$(HANDOFF_LEVEL_1066))
HANDOFF_LEVEL_1000 := rfc
HANDOFF_PERIOD_1000 := 1000
SIGNOFF_DIR_1000 ?= $(or $(SIGNOFF_DIR),build/signoff/$(HANDOFF_LEVEL_1000))
HANDOFF_GRADE_ROWS = $(foreach grade,$(HANDOFF_GRADES),$(grade):$(HANDOFF_LEVEL_$(grade)):$(HANDOFF_PERIOD_$(grade)):$(SIGNOFF_DIR_$(grade)))

HANDOFF_SRAM_TABLES := sram_table_slow.txt sram_table_fast.txt
HANDOFF_SHARED_VIEWS := rfc.gds rfc.lef rfc.v rfc_lvs.v $(HANDOFF_SRAM_TABLES) sram_clock_table.rst
HANDOFF_GRADE_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),rfc_$(corner).lib rfc_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),rfc_$(mode).sdc) rfc_func_timing_model.sdc
HANDOFF_VIEWS = $(HANDOFF_SHARED_VIEWS) $(foreach grade,$(HANDOFF_GRADES),$(addprefix $(grade)/,$(HANDOFF_GRADE_VIEWS)))
HANDOFF_INPUTS = $(HANDOFF_BUILD)/final.def $(HANDOFF_BUILD)/final.gds \
  $(addprefix $(HANDOFF_BUILD)/reports/,$(HANDOFF_SRAM_TABLES)) doc/sram_clock_table.rst

# ports at which the timing models are compared with the block, and the
# largest difference allowed, in ps
HANDOFF_PORTS := fetch_req_valid fetch_req_tile_x[0] recon_valid recon_data[0] axi_rvalid axi_arvalid fetch_rsp_valid recon_ready
HANDOFF_BOUND_PS := 10
HANDOFF_CLOSE_PS := 100

# The views are built afresh from the layout in HANDOFF_BUILD and the parasitics
# of the sign-off runs, so that no view of an older layout is left behind.
.PHONY: handoff handoff-inputs handoff-views
handoff: handoff-inputs
	rm -rf $(HANDOFF_DIR)
	$(MAKE) handoff-views
	@failed=""; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ -s $(HANDOFF_DIR)/$$view ]; then ls -l $(HANDOFF_DIR)/$$view; else failed="$$failed $$view"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "missing or empty views:$$failed"; exit 1; fi; \
	echo "hand-off views of $(HANDOFF_BUILD) in $(HANDOFF_DIR)"; \
	echo "  shared: $(words $(HANDOFF_SHARED_VIEWS)) views"; \
	for row in $(HANDOFF_GRADE_ROWS); do \
	  IFS=: read grade level period signoff <<< "$$row"; \
	  echo "  grade $$grade: level $$level, core_clk $$period ps, parasitics of $$signoff," \
	    "$(words $(HANDOFF_GRADE_VIEWS)) views in $(HANDOFF_DIR)/$$grade"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "    $$corner model against the block: largest difference" \
	      $$(awk 'NR > 1 {d = $$5 < 0 ? -$$5 : $$5; if (d > worst) worst = d} END {printf "%.1f", worst}' \
	      $(HANDOFF_CHECK)/$$grade/model_$$corner.txt) "ps at $(words $(HANDOFF_PORTS)) ports"; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    echo "    $$mode constraints read back at SS, worst slack" \
	      $$(grep '^worst slack' $(HANDOFF_CHECK)/$$grade/sdc_$$mode.log | cut -d' ' -f3- | paste -sd' '); \
	  done; \
	done

# make signoff records the sha256 of the layout that each sign-off run read
# beside its parasitics, and the layout must still have it. File times are
# no guide, because a checkout or a rebuild of the same layout rewrites them.
# Each grade's period must also be the one that its level's configuration
# gives the constraints.
handoff-inputs:
	@missing=""; \
	for input in $(HANDOFF_INPUTS); do \
	  [ -s $$input ] || missing="$$missing $$input"; \
	done; \
	for row in $(HANDOFF_GRADE_ROWS); do \
	  IFS=: read grade level period signoff <<< "$$row"; \
	  if [ ! -d $$signoff ]; then missing="$$missing $$signoff/ (sign-off folder of grade $$grade)"; continue; fi; \
	  for input in $(HANDOFF_CORNERS:%=$$signoff/parasitics/%.spef) $$signoff/layout.sha256; do \
	    [ -s $$input ] || missing="$$missing $$input"; \
	  done; \
	done; \
	if [ -n "$$missing" ]; then \
	  echo "missing or empty inputs:$$missing (make signoff and make sram-table-doc write them)"; exit 1; \
	fi; \
	current=$$(sha256sum < $(HANDOFF_BUILD)/final.def | cut -d' ' -f1); \
	folders=""; \
	for row in $(HANDOFF_GRADE_ROWS); do \
	  IFS=: read grade level period signoff <<< "$$row"; \
	  recorded=$$(cut -d' ' -f1 $$signoff/layout.sha256); \
	  if [ "$$recorded" != "$$current" ]; then \
	    echo "the parasitics in $$signoff (grade $$grade) come from another layout than $(HANDOFF_BUILD)/final.def: run make signoff"; \
	    echo "  sha256 recorded by the sign-off run: $$recorded"; \
	    echo "  sha256 of $(HANDOFF_BUILD)/final.def: $$current"; \
	    exit 1; \
	  fi; \
	  configured=$$(python3 -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
	    print(" ".join(sorted({mode["vars"]["CORE_PERIOD_PS"] for mode in config["mode"]})))' signoff/$$level.toml) || exit 1; \
	  if [ "$$configured" != "$$period" ]; then \
	    echo "grade $$grade is at $$period ps, but signoff/$$level.toml gives CORE_PERIOD_PS $$configured"; exit 1; \
	  fi; \
	  echo "grade $$grade (level $$level, $$period ps): parasitics in $$signoff match $(HANDOFF_BUILD)/final.def (sha256 $$current)"; \
	  case " $$folders " in *" $$signoff "*) echo "  note: $$signoff serves more than one grade";; esac; \
	  folders="$$folders $$signoff"; \
	done

handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) \
  $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(grade)/model_$(corner).txt) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/$(grade)/sdc_$(mode).txt))

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SHARED_VIEWS)): | $(HANDOFF_CHECK)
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

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, as in shift mode, because of the condition on the gate's clock arc in
# the kit's libraries. The read-back of the constraints therefore takes a
# copy of the sequential libraries without that condition.
HANDOFF_LIBERTY = $(HANDOFF_CHECK)/liberty
HANDOFF_LIBERTY_SS = $(foreach vt,LVT RVT SLVT,$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
$(HANDOFF_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' $< > $@
	grep -q 'ICGx1_ASAP7' $@
	! grep -q 'when : "(ENA) + (!ENA \* SE)"' $@

# Views of one grade, from its sign-off parasitics. Every session that reads
# the constraints gets the grade's CORE_PERIOD_PS, because the flow exports
# its own period to every recipe.
define handoff_grade_rules
$(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_GRADE_VIEWS)): | $(HANDOFF_CHECK)/$(1)
$(HANDOFF_CHECK)/$(1):
	mkdir -p $(HANDOFF_DIR)/$(1) $$@

# parasitics of the grade's sign-off run
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/rfc_$(corner).spef): $(HANDOFF_DIR)/$(1)/rfc_%.spef:
	cp $(SIGNOFF_DIR_$(1))/parasitics/$$*.spef $$@

# Timing views come from a copy of the functional constraints without the
# port driving cell, which the model would otherwise count into every arc
# from core_clk.
$(HANDOFF_DIR)/$(1)/rfc_func_timing_model.sdc: constraints/rfc_func.sdc
	grep -q '^set_driving_cell' $$<
	grep -v '^set_driving_cell' $$< > $$@
	! grep -n 'set_driving_cell' $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/rfc_$(corner).lib): $(HANDOFF_DIR)/$(1)/rfc_%.lib: \
  $(HANDOFF_DIR)/$(1)/rfc_%.spef $(HANDOFF_DIR)/$(1)/rfc_func_timing_model.sdc flow/handoff_timing.tcl flow/handoff_load.tcl
	CORE_PERIOD_PS=$(HANDOFF_PERIOD_$(1)) DEF_FILE=$(HANDOFF_BUILD)/final.def CORNER=$$* \
	  SPEF_FILE=$(HANDOFF_DIR)/$(1)/rfc_$$*.spef SDC_FILE=$(HANDOFF_DIR)/$(1)/rfc_func_timing_model.sdc \
	  LIBERTY_FILE=$$@ LIBRARY_NAME=rfc_$(1)_$$* \
	  $(LAYOUT) flow/handoff_timing.tcl > $(HANDOFF_CHECK)/$(1)/timing_$$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_CHECK)/$(1)/timing_$$*.log; false)
	grep '^core_clk period\|^worst slack\|^model' $(HANDOFF_CHECK)/$(1)/timing_$$*.log

# each model read back in a small top and compared with the block on the same parasitics
$(HANDOFF_CHECK)/$(1)/model_%.txt: $(HANDOFF_DIR)/$(1)/rfc_%.lib $(HANDOFF_DIR)/$(1)/rfc_%.spef \
  $(HANDOFF_DIR)/rfc.lef $(HANDOFF_DIR)/rfc.v $(HANDOFF_DIR)/$(1)/rfc_func_timing_model.sdc scripts/handoff_port_timing.tcl
	CORE_PERIOD_PS=$(HANDOFF_PERIOD_$(1)) DEF_FILE=$(HANDOFF_BUILD)/final.def CORNER=$$* \
	  SPEF_FILE=$(HANDOFF_DIR)/$(1)/rfc_$$*.spef SDC_FILE=$(HANDOFF_DIR)/$(1)/rfc_func_timing_model.sdc \
	  PORTS="$(HANDOFF_PORTS)" FIGURES_FILE=$(HANDOFF_CHECK)/$(1)/block_$$*.txt \
	  openroad -exit -no_init scripts/handoff_port_timing.tcl > $(HANDOFF_CHECK)/$(1)/block_$$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_CHECK)/$(1)/block_$$*.log; false)
	if CORE_PERIOD_PS=$(HANDOFF_PERIOD_$(1)) CORNER=$$* LIBERTY_FILE=$(HANDOFF_DIR)/$(1)/rfc_$$*.lib \
	  LEF_FILE=$(HANDOFF_DIR)/rfc.lef NETLIST_FILE=$(HANDOFF_DIR)/rfc.v \
	  SDC_FILE=$(HANDOFF_DIR)/$(1)/rfc_func_timing_model.sdc PORTS="$(HANDOFF_PORTS)" \
	  FIGURES_FILE=$(HANDOFF_CHECK)/$(1)/model_$$*.fig BLOCK_FIGURES_FILE=$(HANDOFF_CHECK)/$(1)/block_$$*.txt \
	  BOUND_PS=$(HANDOFF_BOUND_PS) CLOSE_PS=$(HANDOFF_CLOSE_PS) \
	  openroad -exit -no_init scripts/handoff_port_timing.tcl > $(HANDOFF_CHECK)/$(1)/model_$$*.log 2>&1; \
	then awk '/^port, /{table=1} table' $(HANDOFF_CHECK)/$(1)/model_$$*.log | tee $$@; \
	else awk '/^port, /{table=1} table' $(HANDOFF_CHECK)/$(1)/model_$$*.log; tail -5 $(HANDOFF_CHECK)/$(1)/model_$$*.log; false; fi

# Constraints by mode, written at the grade's period with every number
# resolved, then read back on the netlist.
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/rfc_$(mode).sdc): $(HANDOFF_DIR)/$(1)/rfc_%.sdc: \
  constraints/rfc_%.sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/rfc_$(corner).spef) \
  scripts/handoff_sdc.tcl flow/handoff_load.tcl
	CORE_PERIOD_PS=$(HANDOFF_PERIOD_$(1)) DEF_FILE=$(HANDOFF_BUILD)/final.def CORNER="$(HANDOFF_CORNERS)" \
	  SPEF_FILE="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/rfc_$(corner).spef)" MODE_SDC=$$< SDC_FILE=$$@ \
	  openroad -exit -no_init scripts/handoff_sdc.tcl > $(HANDOFF_CHECK)/$(1)/sdc_$$*_write.log 2>&1 \
	  || (tail -20 $(HANDOFF_CHECK)/$(1)/sdc_$$*_write.log; false)
	@! grep -n '^ *source\b' $$@ || (echo "$$@ still sources a file"; false)
	grep '^# RFC block\|^# Port delays\|^# the mean arrival' $$@
	grep '^core_clk period' $(HANDOFF_CHECK)/$(1)/sdc_$$*_write.log

$(HANDOFF_CHECK)/$(1)/sdc_%.txt: $(HANDOFF_DIR)/$(1)/rfc_%.sdc $(HANDOFF_DIR)/rfc.v $(HANDOFF_DIR)/$(1)/rfc_SS.spef \
  scripts/handoff_sdc_check.tcl $(HANDOFF_LIBERTY_SS)
	CORE_PERIOD_PS=$(HANDOFF_PERIOD_$(1)) VERILOG_FILE=$(HANDOFF_DIR)/rfc.v CORNER=SS \
	  SPEF_FILE=$(HANDOFF_DIR)/$(1)/rfc_SS.spef SEQUENTIAL_LIBERTY_DIR=$(HANDOFF_LIBERTY) SDC_FILE=$$< REPORT_FILE=$$@ \
	  openroad -exit -no_init scripts/handoff_sdc_check.tcl > $(HANDOFF_CHECK)/$(1)/sdc_$$*.log 2>&1 \
	  || (tail -5 $(HANDOFF_CHECK)/$(1)/sdc_$$*.log; head -20 $$@; false)
	grep '^rfc_.*\.sdc:\|^worst slack' $(HANDOFF_CHECK)/$(1)/sdc_$$*.log
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_grade_rules,$(grade))))
