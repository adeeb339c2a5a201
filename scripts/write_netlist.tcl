# Netlist of a layout from its DEF
# usage: openroad -exit scripts/write_netlist.tcl, with DEF_FILE and NETLIST_FILE set,
# and NETLIST_EDIT for a script that changes the design first

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)
if {[info exists ::env(NETLIST_EDIT)]} {
  source $::env(NETLIST_EDIT)
}

# Tap, fill and decap cells have no function and no simulation model.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
