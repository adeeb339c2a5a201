# ECO 1 on the routed layout of release 1.0: a field filled with a read error ends invalid

set flow_dir [file dirname [info script]]/../flow
set start $::env(START_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
source $flow_dir/load_corners.tcl
source $flow_dir/checks.tcl
set_thread_count 8

read_db $start/final.odb
set ::rfc_test_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7_75t_R DFF*_ASAP7_75t_R}
set block [ord::get_db_block]
set db [ord::get_db]

# timing of the start layout, on its own extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set start_setup [sta::worst_slack_cmd max]
set start_hold [sta::worst_slack_cmd min]
puts [format "eco start: setup %.1f ps, hold %.1f ps" [expr {$start_setup * 1e12}] [expr {$start_hold * 1e12}]]

# Registers are found by their RTL names, which synthesis keeps with a
# suffix for the flop kind. Names in the database escape the brackets.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
  set found {}
  foreach kind {$_DFF_P_ $_DFFE_PP_} {
    set inst [$::block findInst [escaped $name]$kind]
    if {$inst ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] flops in the start layout"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# the inverted output of a register, since every scan flop has only QN
proc inverted {name} {
  return [pin_net [register $name] QN]
}

# new cells and nets
set new_cells {}
set changed_nets {}
set net_count 0

proc new_net {} {
  set name eco1_net_[incr ::net_count]
  set net [odb::dbNet_create $::block $name]
  lappend ::changed_nets $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::changed_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  if {$net ni $::changed_nets} {
    lappend ::changed_nets $net
  }
}

# gate CELL NAME {PIN NET ..}: a cell of the change, its output on a new net
proc gate {cell name inputs} {
  set master [$::db findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_cells $inst
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set output [new_net]
  connect $inst Y $output
  return $output
}

proc inv {name net} {
  return [gate INVx1_ASAP7_75t_R $name [list A $net]]
}

# A new register is a scan flop like all others. It is clocked from the leaf
# of the register that it sits by, takes that register's scan enable and
# later joins its scan chain right after it.
set new_flops {}
proc flop {name beside} {
  set master [$::db findMaster SDFHx1_ASAP7_75t_L]
  set inst [odb::dbInst_create $::block $master [escaped $name]]
  lappend ::new_cells $inst
  lappend ::new_flops [list $inst $beside]
  connect $inst CLK [pin_net $beside CLK]
  connect $inst SE [pin_net $beside SE]
  connect $inst QN [new_net]
  return $inst
}

# start cells and their places, to show that none moves
set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# netlist edit
global_route -start_incremental

# read master: error of the fill's header beat, kept for the lane starts
# header_error_q <= RESULT ? 0 : header_arrived ? m_error_q : header_error_q
set state_n {}
foreach bit {0 1 2} {
  lappend state_n [inverted u_axi_rd.issue_state_q\[$bit\]]
}
set valid_n [inverted u_axi_rd.m_valid_q]
set header_n [inverted u_axi_rd.m_header_q]
set error_n [inverted u_axi_rd.m_error_q]

set state_1 [inv eco1_state_1 [lindex $state_n 1]]
set state_2 [inv eco1_state_2 [lindex $state_n 2]]
set result_n [gate NAND3x1_ASAP7_75t_R eco1_result_n [list A [lindex $state_n 2] B $state_1 C [lindex $state_n 0]]]
set header_wait_n [gate NAND3x1_ASAP7_75t_R eco1_header_wait_n [list A $state_2 B [lindex $state_n 1] C [lindex $state_n 0]]]
set arrived [gate NOR3x1_ASAP7_75t_R eco1_arrived [list A $header_wait_n B $valid_n C $header_n]]
set arrived_n [inv eco1_arrived_n $arrived]
set beat_error [inv eco1_beat_error $error_n]

set header_flop [flop u_axi_rd.header_error_q\$_DFFE_PP_ [register u_axi_rd.m_error_q]]
set header_error [inv eco1_header_error [pin_net $header_flop QN]]
set header_next [gate AO22x1_ASAP7_75t_R eco1_header_next [list A1 $arrived A2 $beat_error B1 $arrived_n B2 $header_error]]
connect $header_flop D [gate AND2x2_ASAP7_75t_R eco1_header_d [list A $header_next B $result_n]]

# decompressor lanes: the field's error flag and the end that carries it
# error_q <= start ? start_error : error_q | (beat_take & beat_error)
# end_error_q <= (rows_done_q next state) & !rows_done_q & error_q
set lane_end_error {}
set lane_parity_n {}
foreach lane {0 1} {
  set prefix g_dec\[$lane\].u_dec_lane
  set start_n [inverted u_axi_rd.lane_start_q\[$lane\]]
  set lanes_n [inverted u_axi_rd.m_lanes_q\[$lane\]]
  set high_n [inverted $prefix.high_valid_q]
  set active_n [inverted $prefix.active_q]
  set rows_done [register $prefix.rows_done_q]
  lappend lane_parity_n [inverted $prefix.parity_q]

  set error_flop [flop $prefix.error_q\$_DFFE_PP_ [register u_axi_rd.lane_start_q\[$lane\]]]
  set error_q [inv eco1_lane${lane}_error [pin_net $error_flop QN]]
  set start [inv eco1_lane${lane}_start $start_n]
  set beat_bad [gate NOR3x1_ASAP7_75t_R eco1_lane${lane}_beat_bad [list A $valid_n B $lanes_n C $error_n]]
  set ready [gate OR2x2_ASAP7_75t_R eco1_lane${lane}_ready [list A $high_n B $active_n]]
  set take_bad [gate AND2x2_ASAP7_75t_R eco1_lane${lane}_take_bad [list A $beat_bad B $ready]]
  set error_set [gate OR2x2_ASAP7_75t_R eco1_lane${lane}_error_set [list A $error_q B $take_bad]]
  connect $error_flop D [gate AO22x1_ASAP7_75t_R eco1_lane${lane}_error_d [list A1 $start A2 $header_error B1 $start_n B2 $error_set]]

  set end_flop [flop $prefix.end_error_q\$_DFF_P_ $rows_done]
  connect $end_flop D [gate AND3x1_ASAP7_75t_R eco1_lane${lane}_end_d [list A [pin_net $rows_done D] B [pin_net $rows_done QN] C $error_q]]
  lappend lane_end_error [inv eco1_lane${lane}_end_error [pin_net $end_flop QN]]
}

# scheduler: end error by parity, low active
set lane_parity {}
foreach lane {0 1} {
  lappend lane_parity [inv eco1_lane${lane}_parity [lindex $lane_parity_n $lane]]
}
set end_error_n {}
lappend end_error_n [gate AOI22x1_ASAP7_75t_R eco1_end_error_0_n [list \
  A1 [lindex $lane_end_error 0] A2 [lindex $lane_parity_n 0] B1 [lindex $lane_end_error 1] B2 [lindex $lane_parity_n 1]]]
lappend end_error_n [gate AOI22x1_ASAP7_75t_R eco1_end_error_1_n [list \
  A1 [lindex $lane_end_error 0] A2 [lindex $lane_parity 0] B1 [lindex $lane_end_error 1] B2 [lindex $lane_parity 1]]]

# tags: a failed end leaves the field invalid
# line_valid[l][f] <= (its next state) & !(end_valid[f] & end_error[f] & end_slot[f] == l)
# The slot is decoded in two halves, the end in the low one, and each valid
# flop's old next state passes an OA21 with the two decodes' low outputs.
foreach field {0 1} {
  set end_n [inverted u_sched.u_arbiter.end_valid\[$field\]]
  set failed [gate NOR2x1_ASAP7_75t_R eco1_failed_$field [list A $end_n B [lindex $end_error_n $field]]]
  set literal {}
  foreach bit {0 1 2 3 4 5} {
    set bit_n [inverted u_sched.u_arbiter.end_slot\[[expr {$field * 6 + $bit}]\]]
    dict set literal $bit 0 $bit_n
    dict set literal $bit 1 [inv eco1_slot_${field}_$bit $bit_n]
  }
  set failed_bit2 {}
  foreach value {0 1} {
    lappend failed_bit2 [gate AND2x2_ASAP7_75t_R eco1_failed_${field}_bit2_$value [list A $failed B [dict get $literal 2 $value]]]
  }
  set high_n {}
  set low_n {}
  for {set value 0} {$value < 8} {incr value} {
    set b0 [expr {$value & 1}]
    set b1 [expr {($value >> 1) & 1}]
    set b2 [expr {($value >> 2) & 1}]
    lappend low_n [gate NAND3x1_ASAP7_75t_R eco1_low_${field}_$value [list \
      A [lindex $failed_bit2 $b2] B [dict get $literal 1 $b1] C [dict get $literal 0 $b0]]]
    lappend high_n [gate NAND3x1_ASAP7_75t_R eco1_high_${field}_$value [list \
      A [dict get $literal 5 $b2] B [dict get $literal 4 $b1] C [dict get $literal 3 $b0]]]
  }
  for {set line 0} {$line < 64} {incr line} {
    set valid [register u_sched.u_tags.line_valid\[[expr {$line * 2 + $field}]\]]
    set next [pin_net $valid D]
    set kept [gate OA21x2_ASAP7_75t_R eco1_keep_${field}_$line [list \
      A1 [lindex $high_n [expr {$line >> 3}]] A2 [lindex $low_n [expr {$line & 7}]] B $next]]
    connect $valid D $kept
  }
}
puts "eco netlist: [llength $new_cells] cells, [llength $new_flops] flops"

# scan chains
# A chain runs from scan_in[c] through SI pins to scan_out[c], with hold
# buffers and inverter pairs of repair between some flops, and the gate that
# holds each scan output low outside shift. The successor of a flop is the
# one SI pin or scan output that its QN reaches through them.
proc chain_successors {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {([regexp {^(BUF|INV)} [$master getName]] || [string match scan_out_gate_* [[$iterm getInst] getName]]) && $depth < 16} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_successors $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc successor {net} {
  set found [chain_successors $net 0]
  if {[llength $found] != 1} {
    error "scan chain at net [$net getName] has [llength $found] successors"
  }
  return [lindex $found 0]
}

proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$::block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    while 1 {
      set next [successor $net]
      if {[string match *BTerm* [$next getTypeName]]} {
        if {[$next getName] ne "scan_out\[$chain\]"} {
          error "scan chain $chain ends at [$next getName]"
        }
        break
      }
      lappend flops [$next getInst]
      set net [[[$next getInst] findITerm QN] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

set chain_lengths [lmap flops [trace_chains] {llength $flops}]
puts "scan chains of the start layout: $chain_lengths"

foreach entry $new_flops {
  lassign $entry inst beside
  set next [successor [pin_net $beside QN]]
  if {[string match *BTerm* [$next getTypeName]]} {
    error "[$beside getName] ends its scan chain"
  }
  connect $inst SI [$next getNet]
  connect [$next getInst] SI [pin_net $inst QN]
}

set chains [trace_chains]
set chain_index 0
foreach flops $chains {
  puts "scan chain $chain_index: [llength $flops] flops, last [string map {\\ {}} [[lindex $flops end] getName]]"
  incr chain_index
}

# placement
# Each new cell starts at the mean of the start cells on its nets and is
# then legalized with every start cell locked, so nothing of the start
# layout moves. Cells that only meet new cells take the mean of those.
foreach inst $new_cells {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst in $new_cells || [[$other_inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      set box [$other_inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] eq "PLACED"} {
        set box [$other_inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {!$count} {
    error "no placed neighbour for [$inst getName]"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst ni $::new_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new
global_connect

# routing
# Filler goes back into every gap before the router runs, as in the flow.
# Only the nets whose pins changed lose their wires and are routed again.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}

proc route_changes {} {
  filler_placement $::fillers
  global_connect
  check_placement -verbose
  set rerouted {}
  foreach net [lsort -unique $::changed_nets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/eco1_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  finish_route
  puts "eco route: [llength $rerouted] nets routed again"
  return [llength $rerouted]
}

proc timing {stage} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps" $stage [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  return [list $setup $hold]
}

set rerouted [route_changes]
lassign [timing route] setup hold

# Repair is run only if the change broke timing. Every cell that it adds must
# sit on a net of the change, or the stage fails.
set round 0
while {($setup < 0 || $hold < 0) && $round < 2} {
  incr round
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  remove_fillers
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin 2
  }
  set repair_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend repair_cells $inst
    }
  }
  foreach inst $repair_cells {
    set reaches 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lappend changed_nets $net
      foreach other [$net getITerms] {
        if {[$other getInst] in $new_cells} {
          set reaches 1
        }
      }
    }
    if {!$reaches} {
      error "repair added [$inst getName] away from the change"
    }
    lappend new_cells $inst
  }
  puts "eco repair round $round: [llength $repair_cells] cells"
  legalize_new
  set rerouted [route_changes]
  lassign [timing "repair $round"] setup hold
}
if {$setup < 0 || $hold < 0} {
  error "the change leaves negative slack after $round repair rounds"
}

# checks
check_placement -verbose
require_legal_macros
require_supplies
set antennas [check_antennas -report_file $reports/eco1_antenna.rpt]
file delete $reports/eco1_drc.rpt
detailed_route -check_only -output_drc $reports/eco1_drc.rpt
set markers [regexp -all -line {^violation type} [read [set channel [open $reports/eco1_drc.rpt]]]]
close $channel
puts "eco checks: $antennas antenna violations, $markers router markers"
if {$antennas || $markers} {
  error "the ECO layout fails its checks, see $reports"
}
check_wiring -verbose

set moved 0
set resized 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "start cell $name is gone"
  }
  if {[lrange $place 0 1] ne [$inst getLocation]} {
    incr moved
  }
  if {[lindex $place 2] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco figures: [llength $new_cells] cells added, $moved moved, $resized resized, $rerouted nets routed again"
if {$moved} {
  error "$moved start cells moved"
}

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

report_worst_slack -max -digits 1 > $reports/eco1_timing.txt
report_worst_slack -min -digits 1 >> $reports/eco1_timing.txt
report_tns -digits 1 >> $reports/eco1_timing.txt
report_design_area >> $reports/eco1_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco1_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco1_hold_paths.txt
puts [read [set channel [open $reports/eco1_timing.txt]]]
close $channel

# paths through the gates of the change
set change_pins [get_pins eco1_*/Y]
report_checks -path_delay max -through $change_pins -group_path_count 10 -digits 1 > $reports/eco1_change_setup.txt
report_checks -path_delay min -through $change_pins -group_path_count 10 -digits 1 > $reports/eco1_change_hold.txt
foreach {kind delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -through $change_pins] 0]
  puts [format "eco change %s: %.1f ps at %s" $kind [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
}
