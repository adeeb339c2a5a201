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

lassign [routed_timing $reports/5_3_eco_before.txt] setup hold
puts [format "eco: routed layout setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "eco: nothing to repair"
  file copy -force $reports/5_3_eco_before.txt $reports/5_3_eco_timing.txt
} else {
  # cells before the repair, without the fillers
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Only new and resized cells may move in legalization; every other cell is
  # locked for it and placed again afterwards.
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_hold $hold_margin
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

  # nets whose pins were added, resized or moved lose their wires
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
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: $changed cells added, resized, moved or removed, [dict size $touched] nets routed again"
  global_route -end_incremental

  # fill and route again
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
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  finish_route
  check_antennas -report_file $reports/5_3_eco_antenna.rpt

  lassign [routed_timing $reports/5_3_eco_timing.txt] setup hold
  puts [format "eco: after repair setup %.1f ps, hold %.1f ps" $setup $hold]
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_3_eco_setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_3_eco_hold_paths.txt
}

write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def
