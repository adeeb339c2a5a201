# Gate-level netlist of the layout, for simulation

DFT_DIR := build/dft
DFT_DEF ?= $(BUILD_DIR)/3_place.def

# The kit has simulation models of RVT cells only, so the LVT and SLVT cells
# of the netlist are mapped onto them. Clock gates of every drive strength,
# which repair sizes after the tree, share the function of our ICGx1 model.
MAP_TO_RVT := sed -E -e 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' -e 's/\bICGx[0-9p]+(DC)?_ASAP7_75t_R\b/ICGx1_ASAP7_75t_R/g'

# netlist of DFT_DEF as $@, with settings of the netlist script as argument
define write_netlist
mkdir -p $(@D)
$(1) DEF_FILE=$(DFT_DEF) NETLIST_FILE=$(@D)/layout.v openroad -exit -no_init scripts/write_netlist.tcl \
  > $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; false)
$(MAP_TO_RVT) $(@D)/layout.v > $@
endef

# DFT_DIR keeps the name of the layout that its files were made from, so that
# they are made again when DFT_DEF names another one, even an older file.
DFT_LAYOUT := $(DFT_DIR)/layout_name
$(DFT_LAYOUT): FORCE
	@mkdir -p $(@D)
	@echo '$(abspath $(DFT_DEF))' | cmp -s - $@ || echo '$(abspath $(DFT_DEF))' > $@

.PHONY: FORCE
FORCE:

$(DFT_DIR)/netlist/rfc.v: $(DFT_DEF) $(DFT_LAYOUT) scripts/write_netlist.tcl scripts/netlist.mk
	$(call write_netlist)
