# Netlists of the routed block, for simulation and for LVS
# env: DEF_FILE, NETLIST_FILE, LVS_NETLIST_FILE

source [file dirname [info script]]/handoff_load.tcl

set block [ord::get_db_block]

# Tap, fill and decap cells have no function and no simulation model, so
# only the LVS netlist keeps them, with the supply pins of every cell.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd $::env(LVS_NETLIST_FILE)

# Macros and clock gates keep the instance paths of the RTL, which the
# integration's memory and clock scripts name.
set expected {
  fakeregfile_64x64 {u_stage.g_lane[0].u_regfile.u_macro u_stage.g_lane[1].u_regfile.u_macro}
  fakeram7_256x34 {u_axi_rd.u_hdr_cache.g_sram[0].u_sram.u_macro u_axi_rd.u_hdr_cache.g_sram[1].u_sram.u_macro}
  fakeram7_256x32 {u_sched.g_slice[0].u_slice.g_bank[0].u_sram.u_macro u_sched.g_slice[4].u_slice.g_bank[3].u_sram.u_macro}
  ICG {g_dec[0].u_dec_lane.u_align_gate.u_icg}
}
set failures {}
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set kind [expr {[string match ICG* $master] ? "ICG" : $master}]
  if {![dict exists $expected $kind]} continue
  dict incr counts $kind
  set name [$inst getName]
  if {![regexp {\.u_(macro|icg)$} $name]} {
    lappend failures "$kind instance $name has no name of the RTL"
  }
}
set netlists {}
foreach file [list $::env(NETLIST_FILE) $::env(LVS_NETLIST_FILE)] {
  set channel [open $file]
  dict set netlists $file [read $channel]
  close $channel
}
dict for {kind names} $expected {
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
      lappend failures "no instance $name"
      continue
    }
    dict for {file text} $netlists {
      if {[string first "\\$name " $text] < 0} {
        lappend failures "$name is not in $file"
      }
    }
    puts "instance $name ($kind)"
  }
}
dict for {kind count} $counts {
  puts "instances $kind: $count"
}

# supplies and cells of the LVS netlist
set text [dict get $netlists $::env(LVS_NETLIST_FILE)]
set supplied [regexp -all {\.VDD\(VDD\)} $text]
set cells [llength [$block getInsts]]
puts "LVS netlist: $cells cells, $supplied with VDD, [llength $physical] physical masters"
if {$supplied < $cells} {
  lappend failures "only $supplied of $cells cells connect VDD in the LVS netlist"
}
foreach master $physical {
  if {[string first "$master " [dict get $netlists $::env(NETLIST_FILE)]] >= 0} {
    lappend failures "$master is in the simulation netlist"
  }
}

foreach failure $failures {
  puts "FAIL netlist: $failure"
}
if {[llength $failures]} {
  error "the netlists do not match the layout"
}
