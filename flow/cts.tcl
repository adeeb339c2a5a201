# Clock tree

set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)
set reports $build/reports
source $flow_dir/load_corners.tcl
source $flow_dir/checks.tcl
set_thread_count 8

read_db $build/3_place.odb
set ::rfc_test_free 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source $flow_dir/dont_use.tcl

set block [ord::get_db_block]
set clock_net [$block findNet core_clk]
proc um {dbu} {
  ord::dbu_to_microns $dbu
}
proc dbu {microns} {
  ord::microns_to_dbu $microns
}
proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock gates off the tree
# Each SRAM clock pin sits behind a clock gate of its own, and weighs as much
# as about 54 flop clock pins, so the tree is built without these gates.
# Afterwards every gate is sized to drive its pin alone and hangs from a tap
# of the tree that is earlier by the gate's delay.
set sram_gates {}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend sram_gates $inst
      lappend sram_pins $load
    }
  }
}
foreach gate $sram_gates {
  [$gate findITerm CLK] disconnect
}
puts "sram clock gates taken off core_clk: [llength $sram_gates]"

# sink centroid
# Flops on core_clk and behind the clock gates, and the SRAM clock pins.
set sum_x 0.0
set sum_y 0.0
set sinks 0
proc add_sink {inst} {
  lassign [center $inst] x y
  set ::sum_x [expr {$::sum_x + $x}]
  set ::sum_y [expr {$::sum_y + $y}]
  incr ::sinks
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load getInst] ne $inst} {
        add_sink [$load getInst]
      }
    }
  } else {
    add_sink $inst
  }
}
foreach iterm $sram_pins {
  add_sink [$iterm getInst]
}
set root_x [expr {$sum_x / $sinks}]
set root_y [expr {$sum_y / $sinks}]
puts [format "sink centroid %.1f %.1f over %d sinks" $root_x $root_y $sinks]

# trunk
# One buffer at the pin and one about half way, on the way north from the
# corner pin and then east to the centroid. The second drives the root net,
# whose own root buffer the tree builder sets near the centroid. On M6 and
# M7 at double width a span of 100 um costs a few ps of wire, less than one
# more buffer would.
# The trunk and root buffers are SLVT. Every sink's insertion passes through
# these three, so they shift all arrivals alike and leave skew and the port
# budgets, which count from the mean arrival, as they are: 28 ps less
# insertion on the sliced RTL's placement, for three cells.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set pin_box [[lindex [[lindex [$clock_net getBTerms] 0] getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set core [$block getCoreArea]
set trunk_x [expr {max($pin_x, [um [$core xMin]] + 1.0)}]
set start_y [expr {[um [$core yMin]] + 1.0}]
set north [expr {$root_y - $start_y}]
set east [expr {$root_x - $trunk_x}]
set half [expr {($north + $east) / 2}]
if {$half <= $north} {
  set places [list $trunk_x $start_y $trunk_x [expr {$start_y + $half}]]
} else {
  set places [list $trunk_x $start_y [expr {$trunk_x + $half - $north}] $root_y]
}
set trunk_nets {}
set trunk_cells {}
set master [[ord::get_db] findMaster $trunk_buffer]
set input_net $clock_net
foreach {x y} $places name {clock_trunk_0 clock_trunk_1} net_name {clock_trunk_net clock_root} {
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block $net_name]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
  lappend trunk_nets $output_net
  set input_net $output_net
  puts [format "trunk %s at %.1f %.1f" $name $x $y]
}
set root_net $input_net

# everything else of core_clk moves to the root
set first_input [[lindex $trunk_cells 0] findITerm A]
foreach iterm [$clock_net getITerms] {
  if {$iterm eq $first_input} continue
  $iterm disconnect
  $iterm connect $root_net
}
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# trunk wiring
# M6 and M7 at double width and spacing, which halves the resistance and
# keeps neighbours off the trunk.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat [list $clock_net] $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers M6-M7 [concat [list core_clk] [lmap net $trunk_nets {$net getName}]]
set_dont_touch [lmap inst $trunk_cells {$inst getName}]

# gated branches first
# Each gated net gets its own tree, and the tree of the root is built after
# them, so that it sees the time behind every gate and drives the gates with
# the deep branches earlier. The gates all stand at the root tree's leaves.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $sram_gates} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set mux_net [[[$block findInst u_ring_clock_mux.u_cell] findITerm Y] getNet]
lappend gated_nets [$mux_net getName]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -max_skew 50 -max_slew 40

# tree below the root
clock_tree_synthesis -clk_nets [list [$root_net getName]] -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew 50 -max_slew 40
detailed_placement

proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

# SRAM clock gates back on the tree
# Each gate stands at its macro's clock pin, sized to drive the pin alone,
# and hangs from the point of the ungated tree that brings the pin about
# 28 ps ahead of the flops that launch its inputs. The lead helps the 50 ps
# hold of the SRAM inputs and the read path out of them. The hold check
# takes the launching flop early and the SRAM late, with no credit below the
# point where their branches part, which eats about 10 ps of the lead at the
# fast corner; 15 ps left the write data 5 ps behind the SRAM there. A larger
# lead makes the SRAM pins the earliest sinks and costs skew one for one.
# The gate of the RTL, an ICGx1, takes 155 ps into a 25 fF pin with 240 ps
# of slew at SS, and with a BUFx12f behind it 85 ps; an ICGx8DC alone takes
# 40 to 48 ps.
set sram_lead 28.0
# Tree levels lie about 40 ps apart, and the five LVT sizes span about 20 ps,
# so the fit also takes the RVT and SLVT gates, which reach about 15 ps
# earlier.
set sram_gate_sizes {}
foreach vt {L R SL} {
  foreach size {ICGx4 ICGx5 ICGx4DC ICGx6p67DC ICGx8DC} {
    lappend sram_gate_sizes ${size}_ASAP7_75t_$vt
  }
}
foreach gate $sram_gates {
  $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
}
estimate_parasitics -placement

# tap points: load pins on the nets of the tree above the gates
set taps {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {![string match BUF* $cell]} continue
    lassign [center $inst] x y
    lappend taps [list $net [get_pins "[$inst getName]/A"] $x $y]
    lappend pending [[$inst findITerm Y] getNet]
  }
}
puts "tap points on the ungated tree: [llength $taps]"

# The wire that a gate adds to a tap net runs from the nearest cell on that
# net, so that is the length that counts. A gate hung far from every cell of
# a net loads the net's whole branch: in the trial at 937.5 ps three gates
# 128 to 158 um out on the nets of one upper branch made it the latest by
# about 50 ps. Only taps within 60 um are taken, and the nearest tap where
# none is. The slew at the gate's clock pin follows the whole net, so a tap
# net must also have its driver within 50 um. Release 2.1 allowed 70 um, and
# two tile cache gates 65 and 69 um out on one leaf net took 78 ps of routed
# slew at SS, and two read gates of that net 73 and 71 ps. The estimate here
# showed 32 ps for them, so the bound is on distance, not on estimated slew.
set sram_tap_reach 60.0
set sram_tap_span 50.0
set net_places {}
set net_drivers {}
foreach tap $taps {
  set net [lindex $tap 0]
  if {[dict exists $net_places $net]} continue
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [center [$iterm getInst]]
    if {[$iterm isOutputSignal]} {
      dict set net_drivers $net [center [$iterm getInst]]
    }
  }
  dict set net_places $net $places
}
proc driver_distance {net x y} {
  if {![dict exists $::net_drivers $net]} {
    return 0.0
  }
  lassign [dict get $::net_drivers $net] px py
  expr {abs($px - $x) + abs($py - $y)}
}
proc added_wire {net x y} {
  set least 1e9
  foreach place [dict get $::net_places $net] {
    lassign $place px py
    set least [expr {min($least, abs($px - $x) + abs($py - $y))}]
  }
  return $least
}
proc tap_free {net x y} {
  if {![dict exists $::used_taps $net]} {
    return 1
  }
  set gates [dict get $::used_taps $net]
  if {[llength $gates] > 1} {
    return 0
  }
  lassign [lindex $gates 0] gate_x gate_y
  expr {abs($gate_x - $x) + abs($gate_y - $y) <= 5.0}
}
proc use_tap {net x y} {
  dict lappend ::used_taps $net [list $x $y]
}
proc reachable_taps {x y} {
  set free [lmap tap $::taps {expr {[tap_free [lindex $tap 0] $x $y] ? $tap : [continue]}}]
  set near [lmap tap $free {expr {[added_wire [lindex $tap 0] $x $y] <= $::sram_tap_reach
                                  && [driver_distance [lindex $tap 0] $x $y] <= $::sram_tap_span ? $tap : [continue]}}]
  if {![llength $near]} {
    set near [lsort -real -index 0 [lmap tap $free {list [added_wire [lindex $tap 0] $x $y] $tap}]]
    set near [list [lindex $near 0 1]]
    puts [format "sram tap beyond reach at %.1f %.1f" $x $y]
  }
  return $near
}

# inputs that each SRAM clock pin samples
proc sampled_inputs {iterm} {
  set inst [$iterm getInst]
  set clock_pin [[$iterm getMTerm] getName]
  set inputs {}
  foreach other [$inst getITerms] {
    set name [[$other getMTerm] getName]
    if {[[$other getMTerm] getIoType] ne "INPUT" || [$other getNet] eq "NULL"} continue
    if {$name in {clk rclk wclk}} continue
    if {$clock_pin eq "rclk" && ![string match r* $name]} continue
    if {$clock_pin eq "wclk" && ![string match w* $name]} continue
    lappend inputs [get_pins "[$inst getName]/$name"]
  }
  return $inputs
}

# A tap net takes one SRAM clock gate, because the wire to the gate loads a
# net of the tree that was balanced without it. Three SRAM clock buffers over
# 116 um on a net behind one BUFx6f once made its branch the latest in the
# tree. A second gate within 5 um of the first adds only its pin, so it may
# share the net. The four gates of the staging register files stand in one
# corner with few taps near them, and the fit missed there by up to 41 ps
# while each net took one.
set used_taps {}
proc best_tap {x y target delay} {
  set best {}
  set best_score 1e9
  foreach tap [reachable_taps $x $y] {
    lassign $tap net pin
    set distance [added_wire $net $x $y]
    set arrival [expr {[late_arrival $pin] + $delay + 0.05 * $distance}]
    set score [expr {abs($arrival - $target) + 0.1 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best $tap
    }
  }
  return $best
}

# The gate stands 3 um out from the macro edge of the clock pin.
set hung {}
foreach iterm $sram_pins gate $sram_gates {
  set inst [$iterm getInst]
  set launch {}
  foreach pin [get_fanin -to [sampled_inputs $iterm] -startpoints_only] {
    if {[get_property $pin is_register_clock] && [get_full_name [get_cells -of_objects $pin]] ne [$inst getName]} {
      lappend launch [late_arrival $pin]
    }
  }
  if {![llength $launch]} {
    error "no launching flops for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  set target [expr {[tcl::mathop::+ {*}$launch] / [llength $launch] - $sram_lead}]
  set box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set x [expr {[um [$box xMin]] - 3.0}]
  } else {
    set x [expr {[um [$box xMax]] + 3.0}]
  }
  lassign [best_tap $x $y $target 45.0] tap_net tap_pin
  use_tap $tap_net $x $y
  [$iterm getNet] setSigType CLOCK
  [$gate findITerm CLK] connect $tap_net
  $gate setLocation [dbu $x] [dbu $y]
  $gate setPlacementStatus PLACED
  lappend hung [list $iterm $gate $target $x $y $tap_pin]
}
global_connect
detailed_placement

# Fitting: the delay of each gate size is measured in place, and every
# SRAM then takes the tap and size that come nearest its target. A last
# round trims sizes where the pick still misses by over 3 ps, one step along
# the gate's own measured delays.
set sizes $sram_gate_sizes
proc sram_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc tap_distance {tap x y} {
  added_wire [lindex $tap 0] $x $y
}
proc swap_size {gate size} {
  $gate swapMaster [[ord::get_db] findMaster [lindex $::sizes $size]]
}
# A size is taken only where its slew at the macro's clock pin stays within
# 70 ps on estimated wires, which routed at about 0.8 of the estimate in
# release 2.1 (the gate stands 3 to 5 um from the pin). There the weak sizes
# (ICGx4 and ICGx5 in RVT, ICGx4DC in LVT) gave 62 to 77 ps at SS.
set sram_pin_slew 70.0
proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
set own_delay {}
set own_slew {}
for {set size 0} {$size < [llength $sizes]} {incr size} {
  foreach item $hung {
    swap_size [lindex $item 1] $size
  }
  estimate_parasitics -placement
  foreach item $hung {
    lassign $item iterm gate target x y tap_pin
    set tap [lsearch -inline -index 1 $taps $tap_pin]
    dict set own_delay $gate $size [expr {[late_arrival [sram_pin $iterm]] - [late_arrival $tap_pin] - 0.05 * [tap_distance $tap $x $y]}]
    dict set own_slew $gate $size [pin_slew [sram_pin $iterm]]
  }
}
foreach item $hung {
  set gate [lindex $item 1]
  set kept [dict filter [dict get $own_delay $gate] script {size delay} {
    expr {[dict get $own_slew $gate $size] <= $sram_pin_slew}
  }]
  if {![dict size $kept]} {
    error "no clock gate size within $sram_pin_slew ps of slew at [get_full_name [sram_pin [lindex $item 0]]]"
  }
  dict set own_delay $gate $kept
}
set next {}
set used_taps {}
foreach item $hung {
  lassign $item iterm gate target x y
  set best_score 1e9
  set pick {}
  foreach tap [reachable_taps $x $y] {
    set distance [tap_distance $tap $x $y]
    set tap_arrival [late_arrival [lindex $tap 1]]
    dict for {size delay} [dict get $own_delay $gate] {
      set score [expr {abs($tap_arrival + $delay + 0.05 * $distance - $target) + 0.02 * $distance}]
      if {$score < $best_score} {
        set best_score $score
        set pick [list $tap $size]
      }
    }
  }
  lassign $pick tap size
  use_tap [lindex $tap 0] $x $y
  swap_size $gate $size
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [lindex $tap 0]
  lappend next [list $iterm $gate $target $x $y [lindex $tap 1]]
}
set hung $next
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  foreach item $hung {
    lassign $item iterm gate target
    set error [expr {[late_arrival [sram_pin $iterm]] - $target}]
    set pairs {}
    dict for {size delay} [dict get $own_delay $gate] {
      lappend pairs [list $size $delay]
    }
    set order [lmap pair [lsort -real -decreasing -index 1 $pairs] {lindex $pair 0}]
    set step [lsearch $order [lsearch $sizes [[$gate getMaster] getName]]]
    if {$error > 3.0 && $step < [llength $order] - 1} {
      swap_size $gate [lindex $order [incr step]]
    } elseif {$error < -3.0 && $step > 0} {
      swap_size $gate [lindex $order [incr step -1]]
    }
  }
}
detailed_placement
estimate_parasitics -placement
foreach item $hung {
  lassign $item iterm gate target
  set pin [sram_pin $iterm]
  puts [format "sram clock %-58s %-22s target %6.1f arrival %6.1f gate clock %6.1f slew %5.1f" [get_full_name $pin] [[$gate getMaster] getName] $target [late_arrival $pin] \
    [late_arrival [get_pins "[$gate getName]/CLK"]] [pin_slew $pin]]
}
set_dont_touch [lmap item $hung {[lindex $item 1] getName}]

# latest branch trimmed
# The tree builder leaves a few branches late, such as the request queue's
# gated entries behind one BUFx8 on a long net. Each round upsizes the tree
# buffer with the largest stage delay on the path to the latest register
# and keeps the change only if that register's branch comes earlier.
set trim_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set register_clocks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
    lappend register_clocks $pin
  }
}
proc latest_register {} {
  set latest {}
  set most 0.0
  foreach pin $::register_clocks {
    set arrival [late_arrival $pin]
    if {$arrival > $most} {
      set most $arrival
      set latest $pin
    }
  }
  list $latest $most
}
set tried {}
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  lassign [latest_register] pin most
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  set pick {}
  set slowest 0.0
  foreach path_pin [$path pins] {
    if {[$path_pin is_top_level_port] || [get_property $path_pin direction] ne "output"} continue
    set inst [$block findInst [get_full_name [$path_pin instance]]]
    set size [lsearch $trim_sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $trim_sizes] - 1 || [$inst isDoNotTouch] || [dict exists $tried $inst]} continue
    set stage [expr {[late_arrival $path_pin] - [late_arrival [get_pins "[$inst getName]/A"]]}]
    if {$stage > $slowest} {
      set slowest $stage
      set pick [list $inst $size]
    }
  }
  if {$pick eq ""} break
  lassign $pick inst size
  dict set tried $inst 1
  # Every larger size is tried, since one step up can gain less than the
  # half picosecond asked while two steps gain several.
  set best_size $size
  set best_arrival $most
  for {set larger [expr {$size + 1}]} {$larger < [llength $trim_sizes]} {incr larger} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $trim_sizes $larger]]
    estimate_parasitics -placement
    set after [late_arrival $pin]
    if {$after < $best_arrival - 0.5} {
      set best_size $larger
      set best_arrival $after
    }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $trim_sizes $best_size]]
  if {$best_size == $size} {
    puts [format "latest branch: %s kept, %.1f ps" [$inst getName] $most]
  } else {
    puts [format "latest branch: %s to %s, %s from %.1f to %.1f ps" [$inst getName] [lindex $trim_sizes $best_size] \
      [get_full_name $pin] $most $best_arrival]
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "latest register %.1f ps" [lindex [latest_register] 1]]
source $flow_dir/scan_reorder.tcl

# spare flops, now on their leaves, kept from repair like the other spares
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

write_db $build/4_1_tree.odb
write_def $build/4_1_tree.def
