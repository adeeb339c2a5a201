# Hold buffers of a layout, sorted by the paths they sit on
# usage: openroad -exit -no_init scripts/hold_buffer_report.tcl, with DEF_FILE
# and REPORT_FILE set, and optionally CORNER (fast or slow), SPEF_FILE and
# CHAIN_FILE (one line for each chain)

set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]
set tags {slow SS fast FF}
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
set block [ord::get_db_block]

# hold buffers
# Repair names its hold buffers hold<N>. Anything else under that name
# means the naming has changed and the sort below would be wrong.
proc area_um2 {inst} {
  set master [$inst getMaster]
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set cell_area 0.0
set holds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [area_um2 $inst]}]
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  if {![regexp {^(BUF|HB)} [$master getName]]} {
    error "hold buffer [$inst getName] is a [$master getName]"
  }
  dict set holds [$inst getName] $inst
}
set total [dict size $holds]
if {$total == 0} {
  error "no hold buffers (hold<N>) in $::env(DEF_FILE)"
}

# chains
# A chain starts at a hold buffer whose input is not driven by another one,
# and takes in every hold buffer behind it, branches included.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc hold_driver {inst} {
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    error "hold buffer [$inst getName] has no input net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $::holds [[$iterm getInst] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}
set chain_of [dict create]
set chains [dict create]
dict for {name inst} $holds {
  set head $name
  set seen [list $name]
  while {[set driver [hold_driver [dict get $holds $head]]] ne ""} {
    if {$driver in $seen} {
      error "hold buffers in a loop at $driver"
    }
    lappend seen $driver
    set head $driver
  }
  dict set chain_of $name $head
  dict lappend chains $head $name
}

# parasitics
# A SPEF file from sign-off is read as it is. Otherwise routed wires are
# extracted here, and a layout without wires gets the flow's estimate.
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
if {$spef ne ""} {
  if {!$routed} {
    error "$::env(DEF_FILE) has no routed wires for $spef"
  }
  if {![file exists $spef]} {
    error "no parasitics at $spef"
  }
  read_spef $spef
  set wires "extracted wires from $spef"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile spef_file .spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
  set wires "extracted wires"
} else {
  set_wire_rc -clock -layer M5
  set wires "estimated wires"
}

# The layout setting of the functional constraints leaves scan_en and
# test_mode free, as repair saw them, so the shift paths are timed too.
set ::rfc_test_free 1
set ::clock_tree_built 1
read_sdc constraints/rfc_func.sdc
if {!$routed} {
  estimate_parasitics -placement
}
report_worst_slack -min -digits 1

# what each chain feeds
# Loads of the chain are followed through combinational cells to register
# and SRAM inputs and output ports, stopping after 2000 cells.
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}
proc endpoints_fed {names} {
  set found [dict create]
  set pending {}
  foreach name $names {
    set net [output_net [dict get $::holds $name]]
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
  set visited 0
  while {[llength $pending] && $visited < 2000} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      dict set found [$bterm getName] 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $::holds [$inst getName]]} continue
      if {[sequential $inst]} {
        dict set found "[$inst getName]/[[$iterm getMTerm] getName]" 1
      } else {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
          incr visited
        }
      }
    }
  }
  dict size $found
}

# pins and cells
proc pin_cell {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  get_full_name [$pin instance]
}
proc pin_master {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  [[$pin instance] cell] name
}
proc macro_pin {pin} {
  expr {[pin_master $pin] in $::macros}
}

# input port groups
# Reset and test come first, so that ring_rst_n is not taken for a ring port.
set port_groups {axi_write axi_read fetch reconstruction ring reset_and_test other}
proc port_group {port} {
  foreach {group patterns} {
    reset_and_test {core_rst_n ring_rst_n test_mode scan_en scan_in*}
    axi_write {axi_aw* axi_w* axi_b*}
    axi_read {axi_ar* axi_r*}
    fetch {fetch_*}
    reconstruction {recon_*}
    ring {ring_*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return other
}

# units
# A unit is a module instance below the top or below u_stage, u_sched and
# u_axi_rd, such as u_stage.g_comp[0].u_comp_lane or u_sched.u_tags.
proc unit {name} {
  set parts [lrange [split $name .] 0 end-1]
  set modules 0
  set length 0
  foreach part $parts {
    incr length
    if {[string match u_* $part] && [incr modules] == 2} break
  }
  if {$length == 0} {
    return top
  }
  join [lrange $parts 0 [expr {$length - 1}]] .
}

# clock branches
# The leaf is the cell that drives a register's clock pin. A branch is gated
# where its clock passes a clock gate.
proc leaf {pins} {
  if {[llength $pins] < 2} {
    return port
  }
  pin_cell [lindex $pins 1]
}
proc branch {pins} {
  if {[llength $pins] < 2} {
    return port
  }
  if {[macro_pin [lindex $pins 0]]} {
    return sram
  }
  foreach pin [lrange $pins 1 end-1] {
    if {[string match ICG* [pin_master $pin]]} {
      return gated
    }
  }
  return free
}

# One path, taken apart at once. The timer frees its paths at the next
# search, and a query of arrivals at a pin can free them too, so the clock
# arrivals at the pins are read only after the searches.
proc describe {path_end} {
  set points [get_property $path_end points]
  set slack [expr {[$path_end slack] * 1e12}]
  set margin [expr {[$path_end margin] * 1e12}]
  set end_pin [$path_end pin]
  set start_pin [get_property [lindex $points 0] pin]
  set start_port [$start_pin is_top_level_port]
  set end_port [$end_pin is_top_level_port]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "-" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "-" : [get_name $end_clock]}]

  # hold buffers on the path and their own delay
  set delay 0.0
  set arrival_in [dict create]
  set heads {}
  foreach point $points {
    set pin [get_property $point pin]
    set name [pin_cell $pin]
    if {![dict exists $::holds $name]} continue
    lappend heads [dict get $::chain_of $name]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "input"} {
      dict set arrival_in $name $arrival
    } elseif {[dict exists $arrival_in $name]} {
      set delay [expr {$delay + $arrival - [dict get $arrival_in $name]}]
    }
  }

  # clock pins of the launch and the capture register, back to the port
  set launch_pins {}
  set capture_pins {}
  if {!$start_port} {
    set launch_pins [lrange [[$path_end path] pins] [llength $points] end]
  }
  if {!$end_port && [$path_end target_clk_path] ne "NULL"} {
    set capture_pins [[$path_end target_clk_path] pins]
  }

  # path class
  set end_inst [pin_cell $end_pin]
  set start_inst [pin_cell $start_pin]
  set end_name [expr {$end_port ? "" : [get_property $end_pin lib_pin_name]}]
  if {$start_clock ne $end_clock} {
    set class crossing
  } elseif {!$end_port && $end_name eq "SI"} {
    set class scan_shift
  } elseif {$start_port && !$end_port} {
    set class input_to_register
  } elseif {$end_port && !$start_port} {
    set class register_to_output
  } elseif {$start_port || $end_port} {
    set class other
  } elseif {[macro_pin $start_pin] && ![macro_pin $end_pin]} {
    set class sram_to_flop
  } elseif {[macro_pin $end_pin] && ![macro_pin $start_pin]} {
    set class flop_to_sram
  } elseif {[macro_pin $start_pin] || [macro_pin $end_pin] || [string match ICG* [pin_master $end_pin]]} {
    set class other
  } elseif {[unit $start_inst] eq [unit $end_inst]} {
    set class flop_to_flop_unit
  } else {
    set class flop_to_flop_across
  }

  set group [expr {$class eq "input_to_register" ? [port_group [get_full_name $start_pin]] : ""}]

  dict create class $class group $group timed 1 heads [lsort -unique $heads] \
    slack $slack delay $delay without [expr {$slack - $delay}] margin $margin \
    arrival [get_property [lindex $points end] arrival] \
    start_arrival [get_property [lindex $points 0] arrival] \
    launch_pins $launch_pins capture_pins $capture_pins skew "" data "" \
    launch_leaf [leaf $launch_pins] capture_leaf [leaf $capture_pins] \
    branches "[branch $launch_pins]-[branch $capture_pins]" \
    start [expr {$start_port ? [get_full_name $start_pin] : $start_inst}] \
    end [expr {$end_port ? [get_full_name $end_pin] : "$end_inst/$end_name"}]
}

# worst hold path of each chain
# One path to every endpoint with the least slack covers most chains. A
# chain off those paths takes the worst path through its first buffer.
set path_of [dict create]
proc take_path {path_end} {
  set slack [expr {[$path_end slack] * 1e12}]
  set wanted 0
  foreach point [get_property $path_end points] {
    set name [pin_cell [get_property $point pin]]
    if {![dict exists $::chain_of $name]} continue
    set head [dict get $::chain_of $name]
    if {![dict exists $::path_of $head] || $slack < [dict get $::path_of $head slack]} {
      set wanted 1
      break
    }
  }
  if {!$wanted} return
  set record [describe $path_end]
  foreach head [dict get $record heads] {
    if {![dict exists $::path_of $head] || $slack < [dict get $::path_of $head slack]} {
      dict set ::path_of $head $record
    }
  }
}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000] {
  take_path $path_end
}
set searched 0
dict for {head names} $chains {
  if {[dict exists $path_of $head]} continue
  incr searched
  foreach path_end [find_timing_paths -path_delay min -through [get_pins $head/A]] {
    take_path $path_end
  }
}
puts "chains [dict size $chains], $searched searched one by one"

# one record for each chain
set records {}
dict for {head names} $chains {
  set area 0.0
  foreach name $names {
    set area [expr {$area + [area_um2 [dict get $holds $name]]}]
  }
  if {[dict exists $path_of $head]} {
    set record [dict get $path_of $head]
    dict with record {
      if {[llength $launch_pins] > 1 && [llength $capture_pins] > 1} {
        # Skew is the capture clock's late arrival less the launch clock's
        # early one, less the reconvergence credit where the two branches
        # part, which is the skew that the hold check sees.
        set credit 0.0
        foreach pin $capture_pins {
          if {$pin in $launch_pins} {
            set credit [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
            break
          }
        }
        set launch_early [get_property [lindex $launch_pins 0] arrival_min_rise]
        set capture_late [get_property [lindex $capture_pins 0] arrival_max_rise]
        set skew [expr {$capture_late - $launch_early - $credit}]
        set data [expr {$arrival - $launch_early - $delay}]
      } elseif {$launch_leaf eq "port" && [llength $capture_pins] > 1} {
        # An input launches at its port's arrival, the clock of the register
        # that the port budget refers to plus the input delay, so its skew is
        # how far the capture register lies behind that reference.
        set capture_late [get_property [lindex $capture_pins 0] arrival_max_rise]
        set skew [expr {$capture_late - $start_arrival}]
        set data [expr {$arrival - $start_arrival - $delay}]
      }
    }
  } else {
    set record [dict create class untimed group "" timed 0 launch_leaf - capture_leaf - branches untimed]
  }
  dict set record buffers [llength $names]
  dict set record area $area
  dict set record fed [endpoints_fed $names]
  lappend records $record
}

# buffers on no hold check
# A chain is timed by its worst path, which need not pass every branch, so
# each buffer's own output is asked for its hold slack as well.
proc output_pin {name} {
  foreach iterm [[dict get $::holds $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}
set untimed {}
dict for {name inst} $holds {
  set pin [output_pin $name]
  set slack [expr {$pin eq "" ? "" : [get_property $pin slack_min]}]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    lappend untimed $name
  }
}

# sums
proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc number {value {digits 1}} {
  if {$value eq ""} {
    return "-"
  }
  format "%.${digits}f" $value
}
proc sum_records {records} {
  set sum [dict create chains 0 buffers 0 area 0.0 skews {} withouts {} datas {} margins {} fed {} unneeded 0]
  foreach record $records {
    dict incr sum chains
    dict incr sum buffers [dict get $record buffers]
    dict set sum area [expr {[dict get $sum area] + [dict get $record area]}]
    dict lappend sum fed [dict get $record fed]
    if {![dict get $record timed]} continue
    if {[dict get $record without] >= 0} {
      dict incr sum unneeded [dict get $record buffers]
    }
    dict lappend sum withouts [dict get $record without]
    foreach {key field} {skew skews data datas margin margins} {
      if {[dict get $record $key] ne ""} {
        dict lappend sum $field [dict get $record $key]
      }
    }
  }
  return $sum
}
set class_names {scan_shift flop_to_flop_unit flop_to_flop_across sram_to_flop flop_to_sram input_to_register register_to_output crossing other}
set members [dict create]
foreach record $records {
  dict lappend members [dict get $record class] $record
  if {[dict get $record class] eq "input_to_register"} {
    dict lappend members input_to_register.[dict get $record group] $record
  }
}
proc members_of {key} {
  expr {[dict exists $::members $key] ? [dict get $::members $key] : {}}
}
set sums [dict create]
foreach class $class_names {
  dict set sums $class [sum_records [members_of $class]]
}
foreach group $port_groups {
  dict set sums input_to_register.$group [sum_records [members_of input_to_register.$group]]
}
set counted 0
set counted_chains 0
foreach class $class_names {
  incr counted [dict get $sums $class buffers]
  incr counted_chains [dict get $sums $class chains]
}
set grouped 0
set grouped_chains 0
foreach group $port_groups {
  incr grouped [dict get $sums input_to_register.$group buffers]
  incr grouped_chains [dict get $sums input_to_register.$group chains]
}
set chained 0
dict for {head names} $chains {
  incr chained [llength $names]
}

set report [open $::env(REPORT_FILE) w]
puts $report "Hold buffers of $::env(DEF_FILE)"
puts $report "$corner corner, $wires, functional constraints with scan_en and test_mode free (ps, um2)"
puts $report ""
puts $report [format "hold buffers %d in %d chains, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $total [dict size $chains] [tcl::mathop::+ {*}[lmap record $records {dict get $record area}]] \
  [expr {100.0 * [tcl::mathop::+ {*}[lmap record $records {dict get $record area}]] / $cell_area}] $cell_area]
puts $report ""

# classes, most buffers first
# Without is the slack of the chain's worst path less the buffers' own delay
# on it, an estimate that leaves their wire in. Data is that path's delay
# from the launch clock pin without the buffers, margin the capture pin's
# hold time and fed the endpoints that a chain reaches. Unneeded counts the
# buffers whose chain would meet hold without them at this corner, so they
# were put in for the other corner or for the margin of repair. The input
# class is split below its row by the port that starts the path.
proc class_row {label sum} {
  set withouts [dict get $sum withouts]
  format "%-20s %6d %7d %7.1f %5.1f%% %6s %7s %7s %7s %7s %6s %8d" \
    $label [dict get $sum chains] [dict get $sum buffers] [dict get $sum area] \
    [expr {100.0 * [dict get $sum buffers] / $::total}] \
    [number [mean [dict get $sum skews]]] [number [mean [dict get $sum datas]]] [number [mean [dict get $sum margins]]] \
    [number [mean $withouts]] [number [expr {[llength $withouts] ? [tcl::mathfunc::min {*}$withouts] : ""}]] \
    [number [mean [dict get $sum fed]]] [dict get $sum unneeded]
}
puts $report "By path class"
puts $report [format "%-20s %6s %7s %7s %6s %6s %7s %7s %7s %7s %6s %8s" \
  Class chains buffers area share skew data margin without worst fed unneeded]
set ranked [lsort -integer -decreasing -index 1 [lmap class $class_names {list $class [dict get $sums $class buffers]}]]
foreach item $ranked {
  set class [lindex $item 0]
  puts $report [class_row $class [dict get $sums $class]]
  if {$class eq "input_to_register"} {
    foreach group $port_groups {
      puts $report [class_row "  $group" [dict get $sums input_to_register.$group]]
    }
  }
}
puts $report [format "%-20s %6d %7d" total $counted_chains $counted]
puts $report ""

# skew histogram
puts $report "Skew seen by the chains' worst paths, register to register"
puts $report [format "%-14s %7s %7s" "Skew (ps)" chains buffers]
set bins {-1e9 -20 -10 0 10 20 30 40 50 60 1e9}
for {set index 0} {$index < [llength $bins] - 1} {incr index} {
  set low [lindex $bins $index]
  set high [lindex $bins [expr {$index + 1}]]
  set count 0
  set buffers 0
  foreach record $records {
    if {![dict get $record timed] || [dict get $record skew] eq "" || [dict get $record launch_leaf] eq "port"} continue
    set skew [dict get $record skew]
    if {$skew >= $low && $skew < $high} {
      incr count
      incr buffers [dict get $record buffers]
    }
  }
  set label [expr {$low < -1e8 ? "below $high" : ($high > 1e8 ? "$low and more" : "$low to $high")}]
  puts $report [format "%-14s %7d %7d" $label $count $buffers]
}
puts $report ""

# branch kinds and leaf pairs
puts $report "By launch and capture branch (free, gated behind a clock gate, SRAM buffer, port)"
puts $report [format "%-22s %7s %7s %7s" Branches chains buffers skew]
set kinds [dict create]
foreach record $records {
  set key [dict get $record branches]
  dict update kinds $key entry {
    if {![info exists entry]} {
      set entry [dict create chains 0 buffers 0 skews {}]
    }
    dict incr entry chains
    dict incr entry buffers [dict get $record buffers]
    if {[dict get $record timed] && [dict get $record skew] ne ""} {
      dict lappend entry skews [dict get $record skew]
    }
  }
}
foreach key [lsort -integer -decreasing -index 1 [lmap {key entry} $kinds {list $key [dict get $entry buffers]}]] {
  set entry [dict get $kinds [lindex $key 0]]
  puts $report [format "%-22s %7d %7d %7s" [lindex $key 0] [dict get $entry chains] [dict get $entry buffers] [number [mean [dict get $entry skews]]]]
}
puts $report ""

puts $report "Largest launch and capture leaf pairs"
puts $report [format "%-72s %-72s %7s %7s %7s %s" "Launch leaf" "Capture leaf" chains buffers skew classes]
set pairs [dict create]
foreach record $records {
  set key [list [dict get $record launch_leaf] [dict get $record capture_leaf]]
  dict update pairs $key entry {
    if {![info exists entry]} {
      set entry [dict create chains 0 buffers 0 skews {} classes {}]
    }
    dict incr entry chains
    dict incr entry buffers [dict get $record buffers]
    if {[dict get $record timed] && [dict get $record skew] ne ""} {
      dict lappend entry skews [dict get $record skew]
    }
    dict set entry classes [lsort -unique [concat [dict get $entry classes] [dict get $record class]]]
  }
}
set pair_list [lsort -integer -decreasing -index 1 [lmap {key entry} $pairs {list $key [dict get $entry buffers]}]]
puts [format "leaf pairs %d" [llength $pair_list]]
foreach item [lrange $pair_list 0 24] {
  set key [lindex $item 0]
  set entry [dict get $pairs $key]
  puts $report [format "%-72s %-72s %7d %7d %7s %s" [lindex $key 0] [lindex $key 1] \
    [dict get $entry chains] [dict get $entry buffers] [number [mean [dict get $entry skews]]] [join [dict get $entry classes] ,]]
}
puts $report ""

# worst chains of the largest classes
puts $report "Longest chains"
puts $report [format "%-20s %7s %7s %7s %s" Class buffers slack without "start -> end"]
foreach record [lrange [lsort -integer -decreasing -index 1 [lmap record $records {list $record [dict get $record buffers]}]] 0 19] {
  set record [lindex $record 0]
  if {![dict get $record timed]} continue
  puts $report [format "%-20s %7d %7.1f %7.1f %s -> %s" [dict get $record class] [dict get $record buffers] \
    [dict get $record slack] [dict get $record without] [dict get $record start] [dict get $record end]]
}
puts $report ""

# every chain, for a closer look
if {[info exists ::env(CHAIN_FILE)]} {
  set channel [open $::env(CHAIN_FILE) w]
  puts $channel [join {class group buffers slack without skew launch_leaf capture_leaf branches start end} \t]
  foreach record $records {
    if {![dict get $record timed]} continue
    set row {}
    foreach key {class group buffers slack without skew launch_leaf capture_leaf branches start end} {
      set value [dict get $record $key]
      lappend row [expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.1f $value] : $value}]
    }
    puts $channel [join $row \t]
  }
  close $channel
}

# totals, one line a class and input port group, in a fixed order
foreach key [concat $class_names [lmap group $port_groups {string cat input_to_register. $group}]] {
  set sum [dict get $sums $key]
  puts $report [format "hold_class %-34s %5d %5d  area %6.1f  skew %6s  data %6s  without %6s  unneeded %5d" \
    $key [dict get $sum chains] [dict get $sum buffers] [dict get $sum area] \
    [number [mean [dict get $sum skews]]] [number [mean [dict get $sum datas]]] \
    [number [mean [dict get $sum withouts]]] [dict get $sum unneeded]]
}

# checks
# Every buffer sits in one chain and every chain in one class, so the sums
# can only miss buffers through a fault of this script. They are checked
# all the same, and a buffer on no path with a hold check fails the report.
set faults {}
if {[llength $untimed]} {
  lappend faults "hold buffers on no path with a hold check: [llength $untimed], such as [lrange [lsort -dictionary $untimed] 0 4]"
}
if {$chained != $total} {
  lappend faults "chains hold $chained of the $total hold buffers"
}
if {$counted != $total} {
  lappend faults "class totals of $counted buffers do not add up to the $total hold buffers"
}
if {$counted_chains != [dict size $chains]} {
  lappend faults "class totals of $counted_chains chains do not add up to the [dict size $chains] chains"
}
if {$grouped != [dict get $sums input_to_register buffers] || $grouped_chains != [dict get $sums input_to_register chains]} {
  lappend faults "port groups of $grouped buffers in $grouped_chains chains do not add up to the input class's\
    [dict get $sums input_to_register buffers] in [dict get $sums input_to_register chains]"
}
set verdict [expr {[llength $faults] ? "FAIL" : "pass"}]
puts $report [format "hold_buffers_untimed %d" [llength $untimed]]
puts $report [format "hold_buffers_total %d  classified %d  in chains %d  input groups %d  %s" \
  $total $counted $chained $grouped $verdict]
close $report
puts [read [set channel [open $::env(REPORT_FILE)]]]
close $channel
if {[llength $faults]} {
  error "hold report of $::env(DEF_FILE) failed: [join $faults {; }]"
}
