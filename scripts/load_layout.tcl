# Layout from its DEF, timed at one corner in functional mode
# env: DEF_FILE, CORNER (slow, typical or fast)

set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set tags {slow SS typical TT fast FF}
if {![dict exists $tags $corner]} {
  error "unknown corner $corner"
}
set tag [dict get $tags $corner]
set macros {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
    read_liberty $nldm/asap7sc7p5t_[format $group $vt $tag].lib.gz
  }
}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}

if {![file exists $::env(DEF_FILE)]} {
  error "no layout at $::env(DEF_FILE)"
}
read_def $::env(DEF_FILE)

# parasitics
# Routed wires are extracted. A layout without wires gets the estimate of
# the flow, with clock wires on M5.
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The timer sees extracted wires only through a SPEF file.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile spef_file .spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} else {
  set_wire_rc -clock -layer M5
}

# A layout without a clock tree has core_clk on thousands of pins.
set direct [llength [get_pins -quiet -of_objects [get_nets core_clk] -filter "direction == input"]]
if {$direct > 8} {
  error "core_clk drives $direct pins directly, so $::env(DEF_FILE) has no clock tree"
}

# functional constraints behind the tree
set ::clock_tree_built 1
read_sdc constraints/rfc_func.sdc
if {!$routed} {
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1
puts "layout $::env(DEF_FILE), corner $corner, [expr {$routed ? {extracted wires} : {estimated wires}}]"

# Clock sinks of core_clk: register clock pins, without the clock gates, and
# the clock pins of every macro.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    lappend sinks $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return [lsort -unique $sinks]
}

# Rising-edge clock arrival at a pin in ps, late or early, derates included.
proc clock_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {[$path arrival] * 1e12}
}
