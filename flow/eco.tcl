# Timing ECO on the routed layout

set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)
set reports $build/reports
source $flow_dir/load_corners.tcl
source $flow_dir/checks.tcl
set_thread_count 8

read_db $build/5_2_route.odb
set ::rfc_test_free 1
set ::clock_tree_built 1
source $platform/setRC.tcl
source $flow_dir/dont_use.tcl
set block [ord::get_db_block]

# Hold is judged with the 5 ps that the block keeps at FF, setup at 0 ps.
set hold_margin 5.0
set setup_margin 0.0

proc routed_timing {file} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
  read_constraints $::env(SDC_FILE)
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set channel [open $file w]
  puts $channel [format "worst slack max %.1f" $setup]
  puts $channel [format "worst slack min %.1f" $hold]
  puts $channel [format "tns max %.1f" [total_negative_slack -max]]
  close $channel
  list $setup $hold
}

# cells before a change, without the fillers
proc cell_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Only new and resized cells may move in legalization; every other cell is
# locked for it and placed again afterwards. Nets whose pins were added,
# resized, moved or joined lose their wires and are routed again.
proc route_changes {before label} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      incr changed
    }
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      foreach iterm [$net getITerms] {
        if {![dict exists $before [[$iterm getInst] getName]]} {
          dict set touched [$net getName] $net
          break
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $label: $changed cells added, resized, moved or removed, [dict size $touched] nets routed again"
  global_route -end_incremental

  set fillers {}
  foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $::reports/5_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  finish_route
  check_antennas -report_file $::reports/5_3_eco_antenna.rpt
}

lassign [routed_timing $reports/5_3_eco_before.txt] setup hold
puts [format "eco: routed layout setup %.1f ps, hold %.1f ps" $setup $hold]
set timing_file $reports/5_3_eco_before.txt

# hold buffers that the extracted wires do not need
# Hold repair at global route works on estimated wires with a 5 ps margin,
# and puts in buffers that the extracted layout does not need. On the first
# routed layout of release 2.2 (3,609 hold buffers) the hold report put 579
# buffers on chains that met hold by 10 ps or more at SS and at FF without
# them, 313 of them between the compressor lanes' residual and width
# registers, whose gated branches the estimate had put further apart. A chain
# goes where the worst hold slack through it, less the chain's own delay on
# that path, still leaves the margin and 5 ps more at FF and at SS. A chain
# whose worst path also runs through another chain stays, since two chains
# on one path can each look unneeded alone. Without that rule, 799 buffers
# came out, hold fell to -2.1 ps and the repair put 735 back. The repair
# below puts back what the new wires need.
set removal_guard 5.0
proc chain_slack {head tail corner} {
  if {[catch {find_timing_paths -path_delay min -through $tail -corner $corner} ends] || ![llength $ends]} {
    return ""
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  set head_arrival ""
  set tail_arrival ""
  foreach point [get_property $worst points] {
    set name [get_full_name [get_property $point pin]]
    if {[string match hold* $name] && $name ni [list [get_full_name $head] [get_full_name $tail]]
        && ![dict exists $::chain_pins $name]} {
      return ""
    }
    if {$name eq [get_full_name $head]} {
      set head_arrival [get_property $point arrival]
    } elseif {$name eq [get_full_name $tail]} {
      set tail_arrival [get_property $point arrival]
    }
  }
  if {$head_arrival eq "" || $tail_arrival eq ""} {
    return ""
  }
  expr {[get_property $worst slack] - ($tail_arrival - $head_arrival)}
}
set chains {}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold_buffers
  set driven_by_hold 0
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
      set driven_by_hold 1
    }
  }
  if {$driven_by_hold} continue
  set chain [list $inst]
  while 1 {
    set loads [lmap iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match hold* [[[lindex $loads 0] getInst] getName]]} {
      lappend chain [[lindex $loads 0] getInst]
    } else {
      break
    }
  }
  lappend chains $chain
}
set unneeded {}
foreach chain $chains {
  set ::chain_pins {}
  foreach inst $chain {
    dict set ::chain_pins [$inst getName]/A 1
    dict set ::chain_pins [$inst getName]/Y 1
  }
  set head [get_pins "[[lindex $chain 0] getName]/A"]
  set tail [get_pins "[[lindex $chain end] getName]/Y"]
  set withouts [lmap corner {fast slow} {chain_slack $head $tail $corner}]
  if {"" in $withouts} continue
  if {[tcl::mathfunc::min {*}$withouts] >= $hold_margin + $removal_guard} {
    lappend unneeded {*}[lmap inst $chain {$inst getName}]
  }
}
puts "eco: [llength $unneeded] of $hold_buffers hold buffers not needed, in [llength $chains] chains"
if {[llength $unneeded]} {
  remove_fillers
  set before [cell_snapshot]
  global_route -start_incremental
  set joined {}
  foreach name $unneeded {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend joined [[$iterm getNet] getName]
      }
    }
  }
  set cells_before [llength [$block getInsts]]
  remove_buffers {*}$unneeded
  if {[llength [$block getInsts]] != $cells_before - [llength $unneeded]} {
    error "removing [llength $unneeded] hold buffers left [llength [$block getInsts]] of $cells_before cells"
  }
  foreach name [lsort -unique $joined] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength [lsort -unique $joined]] nets of the removed buffers routed again"
  route_changes $before "hold buffers removed"
  lassign [routed_timing $reports/5_3_eco_removed.txt] setup hold
  puts [format "eco: after removal setup %.1f ps, hold %.1f ps" $setup $hold]
  set timing_file $reports/5_3_eco_removed.txt
}

if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "eco: nothing to repair"
  file copy -force $timing_file $reports/5_3_eco_timing.txt
} else {
  remove_fillers
  set before [cell_snapshot]
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $hold_margin
  route_changes $before repair
  lassign [routed_timing $reports/5_3_eco_timing.txt] setup hold
  puts [format "eco: after repair setup %.1f ps, hold %.1f ps" $setup $hold]
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_3_eco_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_3_eco_hold_paths.txt

write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def
