# Four blocks on one register ring, on the RTL and on a synthesized netlist, in Verilator

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

NODE_NUMBER_DIR := build/node_number
NODE_NUMBER_RTL ?= rtl
NODE_NUMBER_NETLIST ?= build/rfc/synth.v
NODE_NUMBER_SEEDS ?= 1 2 3
NODE_NUMBER_JOBS ?= 4
NODE_NUMBER_TIMEOUT ?= 120

NODE_NUMBER_PLATFORM_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
NODE_NUMBER_LOGIC_CELLS := $(addprefix $(NODE_NUMBER_PLATFORM_VERILOG)/stdcell/asap7sc7p5t_, \
               INVBUF_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
NODE_NUMBER_MEMORIES := $(NODE_NUMBER_DIR)/models/fakeram7_256x32.v $(NODE_NUMBER_DIR)/models/fakeram7_256x34.v \
               models/fakeregfile_64x64.sv
NODE_NUMBER_RTL_MODELS := $(NODE_NUMBER_MEMORIES) $(NODE_NUMBER_LOGIC_CELLS) \
               $(NODE_NUMBER_PLATFORM_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
NODE_NUMBER_TB := tests/node_number/node_number_tb.sv

# The kit's sequential models update in a race under Verilator, so the netlist takes the
# testbench's own models of its flops and clock gate. The larger flops share the function of the
# smallest one.
NODE_NUMBER_CELL_MODELS := $(addprefix tb/cells/,$(addsuffix _ASAP7_75t_R.sv,DFFHQNx1 DFFASRHQNx1 ICGx1))
NODE_NUMBER_WIDE_FLOPS := $(NODE_NUMBER_DIR)/models/DFFHQNx2_ASAP7_75t_R.sv $(NODE_NUMBER_DIR)/models/DFFHQNx3_ASAP7_75t_R.sv
NODE_NUMBER_NETLIST_MODELS := $(NODE_NUMBER_CELL_MODELS) $(NODE_NUMBER_WIDE_FLOPS) $(NODE_NUMBER_LOGIC_CELLS) \
               $(NODE_NUMBER_MEMORIES)

# The kit has simulation models of RVT cells only, so the netlist's LVT and SLVT cells are mapped
# onto them, and clock gates of every size onto our ICGx1 model.
NODE_NUMBER_TO_RVT := sed -E -e 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' \
               -e 's/\bICGx[0-9p]+(DC)?_ASAP7_75t_R\b/ICGx1_ASAP7_75t_R/g'

# The kit's fakeram ORs each write into the old word, so our runs use a corrected copy.
$(NODE_NUMBER_DIR)/models/fakeram%.v: $(NODE_NUMBER_PLATFORM_VERILOG)/fakeram%.v
	mkdir -p $(@D)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp
	mv $@.tmp $@

$(NODE_NUMBER_DIR)/models/DFFHQNx%_ASAP7_75t_R.sv: tb/cells/DFFHQNx1_ASAP7_75t_R.sv
	mkdir -p $(@D)
	sed 's/\bDFFHQNx1_ASAP7_75t_R\b/DFFHQNx$*_ASAP7_75t_R/' $< > $@

# build: $(1) folder, $(2) design files, $(3) more options
define node_number_build
mkdir -p $(1) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(NODE_NUMBER_JOBS) --x-initial unique --x-assign unique $(3) --top-module node_number_tb -Mdir $(1)/verilator \
  $(2) $(NODE_NUMBER_TB) > $(1)/verilator.log 2>&1 \
  || { tail -30 $(1)/verilator.log; echo "node number: the build in $(1) failed"; exit 1; }
endef

# Each seed starts every flop and memory word from its own random values, and runs once as the
# parent ties the blocks and once with two blocks on one node number. The first must pass, the
# second must fail with a request that no block answered. $$failed counts what did not.
define node_number_runs
mkdir -p $(1)/logs; failed=0; \
for seed in $(NODE_NUMBER_SEEDS); do \
  for run in ring duplicate; do \
    log=$(1)/logs/$${run}_$$seed.log; start=$$(date +%s.%N); plusargs=; \
    [ $$run = duplicate ] && plusargs=+duplicate_node; \
    timeout $(NODE_NUMBER_TIMEOUT) $(1)/verilator/Vnode_number_tb +verilator+rand+reset+2 +verilator+seed+$$seed \
      $$plusargs > $$log 2>&1; \
    code=$$?; \
    seconds=$$(printf '%.2f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
    last=$$(grep -v '^- ' $$log | tail -1); \
    if [ $$run = ring ]; then \
      if [ $$code -eq 0 ] && [ "$$last" = "NODE NUMBER PASS" ] && ! grep -q 'CHECK FAIL\|%Error' $$log; then \
        echo "pass seed $$seed ($$seconds s): $$(grep -m 1 '^SUMMARY' $$log | sed 's/^SUMMARY node number: //')"; \
      else \
        failed=$$((failed + 1)); echo "FAIL seed $$seed ($$seconds s), see $$log"; \
        grep -m 3 'CHECK FAIL\|%Error' $$log; \
      fi; \
    else \
      if [ "$$last" = "NODE NUMBER FAIL" ] && grep -q 'CHECK FAIL .* answered 0 times' $$log; then \
        echo "control seed $$seed ($$seconds s): two blocks on one node number fail"; \
        grep -m 1 'CHECK FAIL .* answered 0 times' $$log; \
      else \
        failed=$$((failed + 1)); \
        echo "FAIL control seed $$seed ($$seconds s): two blocks on one node number did not fail the check, see $$log"; \
      fi; \
    fi; \
  done; \
done
endef

.PHONY: node-number node-number-netlist

# The RTL is copied when the target starts, so that an edit made in the tree during the build
# changes no verdict.
node-number: $(NODE_NUMBER_RTL_MODELS)
	@rm -rf $(NODE_NUMBER_DIR)/rtl; mkdir -p $(NODE_NUMBER_DIR)/rtl; \
	[ -f $(NODE_NUMBER_RTL)/rfc_pkg.sv ] || { echo "node number: no RTL in $(NODE_NUMBER_RTL)"; exit 1; }; \
	cp -r $(NODE_NUMBER_RTL) $(NODE_NUMBER_DIR)/rtl/sources; \
	sources=$(NODE_NUMBER_DIR)/rtl/sources; \
	rest=$$(ls $$sources/*.sv | grep -v '/rfc_pkg\.sv$$' | LC_ALL=C sort); \
	start=$$(date +%s); \
	$(call node_number_build,$(NODE_NUMBER_DIR)/rtl,$$sources/rfc_pkg.sv $$rest $(NODE_NUMBER_RTL_MODELS)); \
	echo "node number: RTL built in $$(( $$(date +%s) - start )) s"; \
	$(call node_number_runs,$(NODE_NUMBER_DIR)/rtl); \
	echo "node number on the RTL: $$failed failed"; \
	[ $$failed -eq 0 ]

# The netlist is taken from NODE_NUMBER_NETLIST as it stands when the target starts. Its C++ is
# compiled without optimization, which halves the build and leaves each run near one second.
node-number-netlist: $(NODE_NUMBER_NETLIST) $(NODE_NUMBER_NETLIST_MODELS)
	@rm -rf $(NODE_NUMBER_DIR)/netlist; mkdir -p $(NODE_NUMBER_DIR)/netlist; \
	$(NODE_NUMBER_TO_RVT) $(NODE_NUMBER_NETLIST) > $(NODE_NUMBER_DIR)/netlist/rfc.v || exit 1; \
	grep -q '^module rfc\b' $(NODE_NUMBER_DIR)/netlist/rfc.v \
	  || { echo "node number: no module rfc in $(NODE_NUMBER_NETLIST)"; exit 1; }; \
	start=$$(date +%s); \
	$(call node_number_build,$(NODE_NUMBER_DIR)/netlist,$(NODE_NUMBER_DIR)/netlist/rfc.v $(NODE_NUMBER_NETLIST_MODELS),-CFLAGS -O0); \
	echo "node number: netlist $(NODE_NUMBER_NETLIST) built in $$(( $$(date +%s) - start )) s"; \
	$(call node_number_runs,$(NODE_NUMBER_DIR)/netlist); \
	echo "node number on the netlist: $$failed failed"; \
	[ $$failed -eq 0 ]
