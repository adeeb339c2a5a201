# Spare cells of a layout, by group, kind, place and unit
# env: DEF_FILE, REPORT_FILE; SPARE_BREAK=1 damages the layout in memory first

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {![file exists $::env(DEF_FILE)]} {
  error "no layout at $::env(DEF_FILE)"
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set reach_limit 25.0
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc um {dbu} {
  ord::dbu_to_microns $dbu
}
proc plain {name} {
  string map {\\ {}} $name
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# units by instance path, first match
set units {
  {^u_stage\.g_comp\[}     compressor
  {^u_stage\.u_write_table\.} {write table}
  {^u_stage\.}             {write staging}
  {^u_axi_rd\.u_hdr_cache\.} {header cache}
  {^u_axi_rd\.}            {read master}
  {^g_dec\[}               decompressor
  {^u_sched\.u_tags\.}     tags
  {^u_sched\.g_slice\[}    {tile slices}
  {^u_sched\.}             {fetch scheduler}
  {^u_regs\.}              registers
  {^u_ring_node\.}         {ring node}
}
proc unit_of {name} {
  foreach {pattern unit} $::units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return top
}

source [file dirname [info script]]/scan_chains.tcl

# a damaged copy for the self-test: the groups of the northeast quarter
# removed, a spare output on a net that has a driver, one spare left
# movable, a spare input on another group's tie net, a spare flop off its
# tie net on no chain and one stitched into chain 0 with SE still tied
if {[info exists ::env(SPARE_BREAK)] && $::env(SPARE_BREAK)} {
  set die [$block getDieArea]
  set half_x [expr {[$die xMax] / 2}]
  set half_y [expr {[$die yMax] / 2}]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lassign [center $inst] x y
    if {$x > $half_x && $y > $half_y} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set used [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_*_inv_0 [$inst getName]] ? [$inst getName] : [continue]}
  }]] 0]
  [[$block findInst $used] findITerm Y] connect [$block findNet core_rst_n]
  set loose [string map {inv_0 nand2_0} $used]
  [$block findInst $loose] setPlacementStatus PLACED
  puts "damaged copy: $removed spare cells removed, $used/Y on core_rst_n, $loose movable"

  set others [lsort -unique [lmap inst [$block getInsts] {
    expr {[regexp {^spare_(g\d+)_sdfh_0$} [$inst getName] match group] && $group ne [lindex [split $used _] 1] ? $group : [continue]}
  }]]
  lassign $others first second third
  set crossed [$block findInst spare_${first}_nand2_1]
  [$crossed findITerm A] disconnect
  [$crossed findITerm A] connect [$block findNet spare_${second}_low]
  orphan_spare_flop $block [$block findInst spare_${second}_sdfh_0]
  set chain_flops [dict get [trace_scan_chain $block 0 [chain_flop_count $block]] flops]
  set tied [$block findInst spare_${third}_sdfh_0]
  stitch_spare_flop $block $tied [lindex $chain_flops 1]
  [$tied findITerm SE] disconnect
  [$tied findITerm SE] connect [$block findNet spare_${third}_low]
  puts "damaged copy: [$crossed getName]/A on spare_${second}_low, spare_${second}_sdfh_0 on no chain,\
    [$tied getName] on chain 0 with SE tied"
}

# whether a net is core_clk or reaches it through buffers
proc on_core_clock {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getName] eq "core_clk"} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# spares by group
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(g\d+)_(\w+)$} $name match group kind]} {
    fail "spare $name does not follow spare_GROUP_KIND"
    continue
  }
  dict lappend groups $group $inst
}
if {![dict size $groups]} {
  error "no spare cells in $::env(DEF_FILE)"
}

# flops on the scan chains
set scan_flops [chain_flop_count $block]
set chain_of [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  foreach flop [dict get [trace_scan_chain $block $chain $scan_flops] flops] {
    dict set chain_of [$flop getName] $chain
  }
}

# whether a net carries the SE pin of a chain flop other than inst
proc shared_scan_enable {net inst} {
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [[$iterm getMTerm] getName] eq "SE" && [chain_flop $other]} {
      return 1
    }
  }
  return 0
}

# Every spare is fixed. An unused spare has its inputs on its group's tie
# nets or the clock and its outputs open. A used spare takes its inputs from
# logic or from its own group's tie nets and is the only driver of each net
# it drives, and a used spare flop that left its tie net on SI is on a chain
# with SE on the scan enable of its neighbours.
set kinds [dict create]
set area 0.0
set used_spares {}
set group_used [dict create]
foreach group [lsort [dict keys $groups]] {
  dict set group_used $group 0
  foreach inst [dict get $groups $group] {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr kinds [$master getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "spare $name is [$inst getPlacementStatus], not fixed"
    }
    set tie [regexp {_tie(lo|hi)$} $name]
    set moved {}
    set driven {}
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {$type eq "CLOCK"} {
        if {![on_core_clock $net]} {
          fail "spare $name/$pin is not on core_clk or a buffer of its tree"
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          fail "spare $name/$pin is unconnected"
        } elseif {![regexp "^spare_${group}_(low|high)\$" $net_name]} {
          lappend moved $pin
          if {[regexp {^spare_(g\d+)_(low|high)$} $net_name match other]} {
            fail "spare $name/$pin is on $net_name, a tie net of group $other"
          }
        }
      } elseif {$tie} {
        if {![regexp "^spare_${group}_(low|high)\$" $net_name]} {
          fail "tie cell $name drives '$net_name'"
        }
      } elseif {$net ne "NULL"} {
        lappend driven [list $pin [plain $net_name]]
        set drivers 0
        foreach port [$net getBTerms] {
          incr drivers [expr {[$port getIoType] in {INPUT INOUT}}]
        }
        foreach other [$net getITerms] {
          incr drivers [$other isOutputSignal]
        }
        if {$drivers > 1} {
          fail "spare $name/$pin drives $net_name, which has another driver"
        }
      }
    }
    if {![llength $moved] && ![llength $driven]} continue

    dict incr group_used $group
    set chain ""
    if {[string match SDF* [$master getName]] && [chain_flop $inst]} {
      if {![dict exists $chain_of $name]} {
        fail "spare $name left its tie net on SI but is on no scan chain"
      } else {
        set chain [dict get $chain_of $name]
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || ![shared_scan_enable $enable $inst]} {
          set enable_name [expr {$enable eq "NULL" ? "no net" : [$enable getName]}]
          fail "spare $name is on scan chain $chain, but its SE is on $enable_name, which no other scan flop's SE is on"
        }
      }
    }
    lappend used_spares [list $name [$master getName] $moved $driven $chain]
  }
}

# places, units and the registers around each group
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lappend registers [concat [center $inst] [list [plain [$inst getName]]]]
}
set places {}
foreach group [lsort [dict keys $groups]] {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach inst [dict get $groups $group] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend places [list $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set near_limit [ord::microns_to_dbu 10.0]
set group_units [dict create]
foreach place $places {
  lassign $place group gx gy
  set count [dict create]
  foreach register $registers {
    lassign $register x y name
    if {abs($x - $gx) + abs($y - $gy) <= $near_limit} {
      dict incr count [unit_of $name]
    }
  }
  set unit "none"
  set best 0
  dict for {name number} $count {
    if {$number > $best} {
      set best $number
      set unit $name
    }
  }
  dict set group_units $group $unit
}

# the farthest register from any group
set farthest 0
set farthest_name ""
foreach register $registers {
  lassign $register x y name
  set nearest inf
  foreach place $places {
    lassign $place group gx gy
    set nearest [expr {min($nearest, abs($x - $gx) + abs($y - $gy))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name $name
  }
}
if {[um $farthest] > $reach_limit} {
  fail [format "register %s is %.1f um from the nearest spare group, over %.0f um" $farthest_name [um $farthest] $reach_limit]
}

# standard-cell area, without fillers and taps
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set report [open $::env(REPORT_FILE) w]
puts $report "Spare cells of $::env(DEF_FILE)"
puts $report ""
puts $report [format "%-6s %8s %8s  %-16s %5s %4s" group x_um y_um unit cells used]
foreach place $places {
  lassign $place group gx gy
  puts $report [format "%-6s %8.1f %8.1f  %-16s %5d %4d" $group [um $gx] [um $gy] [dict get $group_units $group] \
    [llength [dict get $groups $group]] [dict get $group_used $group]]
}
puts $report ""
puts $report "Groups by unit"
set by_unit [dict create]
dict for {group unit} $group_units {
  dict incr by_unit $unit
}
foreach unit [lsort [dict keys $by_unit]] {
  puts $report [format "  %-16s %d" $unit [dict get $by_unit $unit]]
}
puts $report ""
puts $report "Cells by kind"
foreach kind [lsort [dict keys $kinds]] {
  puts $report [format "  %-22s %d" $kind [dict get $kinds $kind]]
}
puts $report ""
puts $report "Used spares"
if {![llength $used_spares]} {
  puts $report "  none"
}
set used_flops 0
set chained_flops 0
foreach spare $used_spares {
  lassign $spare name kind moved driven chain
  set outputs [join [lmap entry $driven {format "%s (%s)" [lindex $entry 1] [lindex $entry 0]}] ", "]
  if {![llength $driven]} {
    set outputs nothing
  }
  set line [format "  %-20s %-20s inputs moved: %-12s drives %s" $name $kind [expr {[llength $moved] ? [join $moved ,] : "none"}] $outputs]
  if {[string match SDF* $kind]} {
    incr used_flops
    if {$chain ne ""} {
      append line ", on scan chain $chain"
      incr chained_flops
    } else {
      append line ", off the scan chains"
    }
  }
  puts $report $line
}
puts $report ""
set cells 0
dict for {kind count} $kinds {
  incr cells $count
}
puts $report [format "spare_groups %d" [dict size $groups]]
puts $report [format "spare_cells %d" $cells]
puts $report [format "spare_cells_used %d" [llength $used_spares]]
puts $report [format "spare_flops_used %d (%d on scan chains)" $used_flops $chained_flops]
puts $report [format "spare_area_um2 %.1f (%.2f%% of %.1f um2 of standard cells)" $area [expr {100.0 * $area / $cell_area}] $cell_area]
puts $report [format "spare_reach_um %.1f (%s)" [um $farthest] $farthest_name]
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
  puts $report "spare report FAILED: [llength $failures] findings"
} else {
  puts $report "spare report passed"
}
close $report
if {[llength $failures]} {
  error "spare report FAILED: [llength $failures] findings, see $::env(REPORT_FILE)"
}
