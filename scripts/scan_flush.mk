# Scan shift simulation of the stitched netlist, in Verilator

SCAN_REPORT ?= $(DFT_DIR)/netlist/chains.txt
SCAN_JOBS ?= 4
SCAN_BROKEN_CHAINS := 2 5

# The kit's sequential models update in a race under Verilator, so that a
# chain shifts through several flops at one edge. We use our own models of
# the sequential cells and the kit's models of the others.
SCAN_KIT_CELLS := $(addprefix $(BENCH_PLATFORM_VERILOG)/stdcell/asap7sc7p5t_, \
                    INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
SCAN_SEQUENTIAL_CELLS := $(addprefix tb/cells/,$(addsuffix _ASAP7_75t_R.sv, \
                           SDFHx1 SDFHx2 SDFHx3 SDFHx4 DFFHQNx1 DFFASRHQNx1 ICGx1))
SCAN_MODELS = $(SCAN_SEQUENTIAL_CELLS) $(SCAN_KIT_CELLS) $(BENCH_SRAM_MODELS) $(BENCH_REGFILE_MODEL)

.PHONY: scan-flush scan-flush-selftest

# chain lengths traced in the layout, with settings of the trace script as argument
define trace_scan_chains
mkdir -p $(@D)
$(1) DEF_FILE=$(DFT_DEF) CHAIN_REPORT=$@ openroad -exit -no_init scripts/scan_chain_report.tcl \
  > $(@D)/chains.log 2>&1 || (tail -20 $(@D)/chains.log; false)
endef

$(DFT_DIR)/netlist/chains.txt: $(DFT_DEF) $(DFT_LAYOUT) scripts/scan_chain_report.tcl scripts/scan_chains.tcl
	$(call trace_scan_chains)

# The self-test swaps the scan inputs of the last flops of two chains, and
# moves a spare flop's SI off its tie net onto no chain.
$(DFT_DIR)/scan_broken/rfc.v: $(DFT_DEF) $(DFT_LAYOUT) $(SCAN_REPORT) scripts/write_netlist.tcl scripts/netlist.mk scripts/scan_flush_break.tcl
	$(call write_netlist,NETLIST_EDIT=scripts/scan_flush_break.tcl \
	  SWAP_FLOPS="$$(for chain in $(SCAN_BROKEN_CHAINS); do sed -n "s/^scan chain $$chain: .* last //p" $(SCAN_REPORT); done)")

SCAN_ORPHAN = NETLIST_EDIT=scripts/scan_flush_break.tcl ORPHAN_SPARE=1
$(DFT_DIR)/scan_orphan/rfc.v: $(DFT_DEF) $(DFT_LAYOUT) scripts/write_netlist.tcl scripts/netlist.mk scripts/scan_flush_break.tcl scripts/scan_chains.tcl
	$(call write_netlist,$(SCAN_ORPHAN))
$(DFT_DIR)/scan_orphan/chains.txt: $(DFT_DEF) $(DFT_LAYOUT) scripts/scan_chain_report.tcl scripts/scan_chains.tcl scripts/scan_flush_break.tcl
	$(call trace_scan_chains,$(SCAN_ORPHAN))

$(DFT_DIR)/flush/obj/Vscan_flush_tb: $(DFT_DIR)/netlist/rfc.v
$(DFT_DIR)/flush_broken/obj/Vscan_flush_tb: $(DFT_DIR)/scan_broken/rfc.v
$(DFT_DIR)/%/obj/Vscan_flush_tb: scripts/scan_flush.sv $(SCAN_MODELS) scripts/scan_flush.mk
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SCAN_JOBS) \
	  --top-module scan_flush_tb -Mdir $(@D) scripts/scan_flush.sv $(filter %/rfc.v,$^) $(SCAN_MODELS) \
	  > $(DFT_DIR)/$*/verilator.log 2>&1 || (tail -30 $(DFT_DIR)/$*/verilator.log; false)

scan-flush: $(DFT_DIR)/flush/obj/Vscan_flush_tb $(SCAN_REPORT)
	scripts/scan_flush.sh $< $(SCAN_REPORT) $(DFT_DIR)/netlist/rfc.v

# Passes only if the broken netlist fails on the two swapped chains and no
# other, and the netlist with the stray spare flop fails the count. The count
# is checked before the shift, so that netlist needs no simulation of its own.
scan-flush-selftest: $(DFT_DIR)/flush_broken/obj/Vscan_flush_tb $(DFT_DIR)/flush/obj/Vscan_flush_tb \
    $(DFT_DIR)/scan_orphan/rfc.v $(DFT_DIR)/scan_orphan/chains.txt
	@scripts/scan_flush.sh $< $(SCAN_REPORT) $(DFT_DIR)/scan_broken/rfc.v > $(DFT_DIR)/flush_broken/run.log; \
	code=$$?; cat $(DFT_DIR)/flush_broken/run.log; \
	expected="$$(for chain in $(SCAN_BROKEN_CHAINS); do echo "FAIL chain $$chain:"; done)"; \
	failing="$$(grep -o '^FAIL chain [0-9]*:' $(DFT_DIR)/flush_broken/run.log)"; \
	if [ $$code -ne 0 ] && [ "$$failing" = "$$expected" ]; then \
	  echo "scan flush self-test passed: the broken netlist fails on chains $(SCAN_BROKEN_CHAINS) only"; \
	else \
	  echo "scan flush self-test FAILED: exit $$code, failing chains: $$failing"; exit 1; \
	fi
	@scripts/scan_flush.sh $(DFT_DIR)/flush/obj/Vscan_flush_tb $(DFT_DIR)/scan_orphan/chains.txt $(DFT_DIR)/scan_orphan/rfc.v \
	  > $(DFT_DIR)/scan_orphan/run.log; \
	code=$$?; cat $(DFT_DIR)/scan_orphan/run.log; \
	if [ $$code -ne 0 ] && grep -q '^scan flush: .* has [0-9]* scan flops, the chains of .* [0-9]*$$' $(DFT_DIR)/scan_orphan/run.log; then \
	  echo "scan flush self-test passed: the spare flop on no chain fails the count"; \
	else \
	  echo "scan flush self-test FAILED: exit $$code on the spare flop on no chain"; exit 1; \
	fi
