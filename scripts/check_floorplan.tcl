# Holds a placed layout and the flow's settings to the floorplan and scan plan
# usage: openroad -exit -no_init scripts/check_floorplan.tcl, with BUILD_DIR set
# (PLACED_DEF names another layout than BUILD_DIR/3_place.def, and
# FLOORPLAN_BREAK=1 damages its scan chains in memory first)

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc plain {name} {
  string map {\\ {}} $name
}
source [file dirname [info script]]/scan_chains.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build/3_place.def"}]
read_def $placed_def
puts "layout $placed_def"
set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# utilization of the synthesized netlist in the frozen outline
set synth_area 0.0
set channel [open $build/synth.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line match cell]} {
    set master [$db findMaster $cell]
    if {$master ne "NULL"} {
      set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $channel
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$synth_area / $core_area}]
puts [format "utilization %.3f of the core (%.1f um2 of %.1f um2)" $utilization $synth_area $core_area]
foreach {name box expected} [list die $die {0 0 225.234 151.470} core $core {2.160 2.160 223.074 149.310}] {
  set actual [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach value $actual limit $expected {
    if {abs($value - $limit) > 0.0005} {
      fail [format "%s %s, not the frozen %s" $name $actual $expected]
      break
    }
  }
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.5) > 0.05} {
  fail [format "die aspect %.3f, not 3:2 with the long side north" $aspect]
}

# macros: count, orientation, grid, halo and keep-out
set expected {
  fakeram7_256x32 {(?:^|\.)g_slice\[\d+\]\.u_slice\.g_bank\[([01])\]\.u_sram\.u_macro$} MY
  fakeram7_256x32 {(?:^|\.)g_slice\[\d+\]\.u_slice\.g_bank\[([23])\]\.u_sram\.u_macro$} R0
  fakeram7_256x34 {(?:^|\.)u_hdr_cache\.g_sram\[(0)\]\.u_sram\.u_macro$} MY
  fakeram7_256x34 {(?:^|\.)u_hdr_cache\.g_sram\[(1)\]\.u_sram\.u_macro$} R0
  fakeregfile_64x64 {(?:^|\.)u_stage\.g_lane\[(0)\]\.u_regfile\.u_macro$} MY
  fakeregfile_64x64 {(?:^|\.)u_stage\.g_lane\[(1)\]\.u_regfile\.u_macro$} R0
}
set halo [ord::microns_to_dbu 2.0]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  set orientation ""
  foreach {kind pattern wanted} $expected {
    if {$kind eq $master && [regexp $pattern $name]} {
      set orientation $wanted
    }
  }
  if {$orientation eq ""} {
    fail "macro $name ($master) is not in the floorplan"
    continue
  }
  if {[$inst getOrient] ne $orientation} {
    fail "macro $name is [$inst getOrient], not $orientation"
  }
  lassign [$inst getLocation] x y
  if {$x % 48 || $y % 48} {
    fail "macro $name at [um $x] [um $y] is off the 0.048 um pin grid"
  }
  set box [$inst getHalo]
  if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo || [$box xMax] < $halo || [$box yMax] < $halo} {
    fail "macro $name has no 2 um halo"
  }
}
if {[llength $macros] != 24} {
  fail "[llength $macros] macros, not 24"
}
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [plain [$inst getName]] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc inside_keep_out {x0 y0 x1 y1} {
  foreach keep_out $::keep_outs {
    lassign $keep_out name kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      return $name
    }
  }
  return ""
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set name [inside_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$name ne ""} {
    fail "row [$row getName] enters the halo of $name"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [inside_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$name ne ""} {
    fail "cell [plain [$inst getName]] lies in the halo of $name"
  }
}

# pins by edge
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set middle [expr {$die_x1 / 2}]
set edges {
  {^axi_(aw|w|b)} north west
  {^axi_(ar|r)} north east
  {^fetch_} east any
  {^recon_} south any
  {^(ring_|scan_|test_mode$|core_rst_n$)} west any
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $die_x1 ? "east" : [$box yMin] == 0 ? "south" : [$box yMax] == $die_y1 ? "north" : "inside"}]
  if {[regexp {^M(\d)$} $layer match level] && $level > 7} {
    fail "port $name is on $layer"
  }
  if {$name eq "core_clk"} {
    if {$side ni {south west} || $x + $y > [ord::microns_to_dbu 5.0]} {
      fail "core_clk is not at the southwest corner"
    }
    continue
  }
  set placed 0
  foreach {pattern edge half} $edges {
    if {![regexp $pattern $name]} continue
    set placed 1
    if {$side ne $edge} {
      fail "port $name is on the $side edge, not $edge"
    } elseif {$half eq "west" && $x > $middle || $half eq "east" && $x < $middle} {
      fail "port $name is not in the $half half of the $edge edge"
    }
    break
  }
  if {!$placed} {
    fail "port $name has no edge in the floorplan"
  }
}

# pins of release 1.0 and those added since
# Every signal pin must have exactly the name, layer, shape and place of the
# pin table that the floorplan placed it from, or of a pin that the floorplan's
# pin script places after the table, and be fixed there.
set table_file [file dirname [info script]]/../flow/pin_positions.tcl
set added_file [file dirname [info script]]/../flow/pins.tcl
set pin_line {^place_pin -pin_name \{(\S+)\} -layer (\w+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$}
set table {}
set channel [open $table_file]
while {[gets $channel line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {![regexp $pin_line $line match name layer x y width height]} {
    close $channel
    error "pin table: cannot read the line '$line'"
  }
  dict set table $name [list $layer $x $y $width $height]
}
close $channel
if {[dict size $table] < 1000} {
  fail "pin table $table_file holds [dict size $table] pins"
}
set added 0
set channel [open $added_file]
while {[gets $channel line] >= 0} {
  if {![string match place_pin* $line]} continue
  if {![regexp $pin_line $line match name layer x y width height]} {
    close $channel
    error "pin script: cannot read the line '$line'"
  }
  if {[dict exists $table $name]} {
    fail "pin script places $name again, which the pin table holds"
  }
  dict set table $name [list $layer $x $y $width $height]
  incr added
}
close $channel
set seen {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $table $name]} {
    fail "port $name is not in the pin table"
    continue
  }
  dict set seen $name 1
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    fail "port $name has [llength $pins] pins, not one with one shape"
    continue
  }
  set pin [lindex $pins 0]
  set box [lindex [$pin getBoxes] 0]
  set actual [list [[$box getTechLayer] getName] \
    [expr {[um [$box xMin]] / 2 + [um [$box xMax]] / 2}] [expr {[um [$box yMin]] / 2 + [um [$box yMax]] / 2}] \
    [um [$box getDX]] [um [$box getDY]]]
  set wanted [dict get $table $name]
  set differs [expr {[lindex $actual 0] ne [lindex $wanted 0]}]
  foreach value [lrange $actual 1 end] limit [lrange $wanted 1 end] {
    if {abs($value - $limit) > 0.0005} {
      set differs 1
    }
  }
  if {$differs} {
    fail [format "port %s is %s at %.3f %.3f size %.3f x %.3f, not %s at %.3f %.3f size %.3f x %.3f" $name {*}$actual {*}$wanted]
  }
  if {[$pin getPlacementStatus] ne "FIRM" && [$pin getPlacementStatus] ne "LOCKED"} {
    fail "port $name is [$pin getPlacementStatus], not fixed"
  }
}
foreach name [dict keys $table] {
  if {![dict exists $seen $name]} {
    fail "pin table port $name is not in the layout"
  }
}
puts "pins: [dict size $seen] of [dict size $table] checked, $added of them placed after the pin table"

# eight scan chains, balanced to one flop, none ending on a synchronizer's first stage
proc first_sync_stage {inst} {
  set name [plain [$inst getName]]
  if {![regexp {^(.*\mu_sync_[^.]*)\.} $name match prefix]} {
    return 0
  }
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]] &&
        [string first "$prefix." [plain [[$iterm getInst] getName]]] == 0} {
      return 0
    }
  }
  return 1
}

# damaged copy for the self-test: two spare flops stitched into chain 7 and
# one more taken off its tie net onto no chain
if {[info exists ::env(FLOORPLAN_BREAK)] && $::env(FLOORPLAN_BREAK)} {
  set spares [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_sdfh_0 [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  set chain_flops [dict get [trace_scan_chain $block 7 [chain_flop_count $block]] flops]
  foreach name [lrange $spares 0 1] position {1 2} {
    stitch_spare_flop $block [$block findInst $name] [lindex $chain_flops $position]
  }
  orphan_spare_flop $block [$block findInst [lindex $spares 2]]
  puts "damaged copy: [lrange $spares 0 1] stitched into chain 7, [lindex $spares 2] on no chain"
}

set scan_flops [chain_flop_count $block]
set lengths {}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set trace [trace_scan_chain $block $chain $scan_flops]
  foreach fault [dict get $trace faults] {
    fail $fault
  }
  if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL"} continue
  set last [dict get $trace last]
  if {$last ne "" && [first_sync_stage $last]} {
    fail "chain $chain ends on the first stage [plain [$last getName]]"
  }
  lappend lengths [dict get $trace length]
  incr stitched [dict get $trace length]
}
puts "scan chains: $lengths, $stitched of $scan_flops scan flops"
if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chains differ by more than one flop: $lengths"
}
if {$stitched != $scan_flops} {
  fail "[expr {$scan_flops - $stitched}] scan flops are on no chain"
}

# routing layers in the flow and power above them
set settings [read [set channel [open [file dirname [info script]]/../flow/floorplan.tcl]]]
close $channel
set limits [read [set channel [open [file dirname [info script]]/../signoff/rfc.limits.toml]]]
close $channel
regexp {top_layer\s*=\s*"(\w+)"} $limits match top_layer
if {![regexp -line {^set_routing_layers -signal M\d-(\w+) -clock M\d-(\w+)$} $settings match signal_top clock_top]} {
  fail "the floorplan sets no signal and clock routing layers"
} elseif {$signal_top ne $top_layer || $clock_top ne $top_layer} {
  fail "signals route up to $signal_top and clocks to $clock_top, not $top_layer"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 1000} {
        dict incr layers [[$wire getTechLayer] getName]
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$name has no wires on $layer"
    }
  }
  foreach layer [dict keys $layers] {
    if {$layer in {M3 M4 M7}} {
      fail "$name has straps on $layer"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "$name has a block pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    fail "signal net [$net getName] has special wiring"
    break
  }
}

# straps across every macro
# A strap crosses a macro if it lies over it along nine tenths of its extent.
proc crossing {wire box} {
  set dx [expr {min([$wire xMax], [$box xMax]) - max([$wire xMin], [$box xMin])}]
  set dy [expr {min([$wire yMax], [$box yMax]) - max([$wire yMin], [$box yMin])}]
  if {$dx <= 0 || $dy <= 0} {
    return 0
  }
  expr {$dx >= 0.9 * [$box getDX] || $dy >= 0.9 * [$box getDY]}
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    set crossed 0
    foreach swire [[$block findNet VDD] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer && [crossing $wire $box]} {
          set crossed 1
        }
      }
    }
    if {!$crossed} {
      fail "no VDD strap on $layer crosses [plain [$inst getName]]"
    }
  }
}

if {[llength $failures]} {
  error "floorplan check: [llength $failures] failures"
}
puts "floorplan check: pass"
