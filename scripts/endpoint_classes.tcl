# Functional setup endpoints below a slack limit, by path class
# usage: openroad -exit -no_init scripts/endpoint_classes.tcl, with DEF_FILE,
# REPORT_FILE, CORNER (slow by default), CORE_PERIOD_PS and SLACK_LIMIT_PS set

set started [clock milliseconds]
source [file dirname [info script]]/load_layout.tcl

set limit [expr {[info exists ::env(SLACK_LIMIT_PS)] ? $::env(SLACK_LIMIT_PS) : 20}]
set asked [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]
set period [get_property [get_clocks core_clk] period]
puts "core_clk period [format %g $period] ps, asked for $asked ps"
if {abs($period - $asked) > 0.01} {
  error "core_clk has a period of [format %g $period] ps in the constraints, not the $asked ps asked for"
}

# named registers
# Each pattern must match registers of the layout, so that a renamed
# register shows up as an error rather than as an empty line.
set named {
  pointer {^g_dec\[[0-9]+\]\.u_dec_lane\.pointer_q\[}
  read_address {^u_axi_rd\.(slot_page_q|slot_next_page_q|header_address_q|araddr_q)\[}
  write_address {^u_stage\.u_axi_wr\.(data_address_q|header_address_q|aw_address_q)\[}
}
set register_names [lmap pin [all_registers -clock_pins] {get_full_name [get_cells -of_objects $pin]}]
dict for {key pattern} $named {
  if {![llength [lsearch -all -regexp $register_names $pattern]]} {
    error "no register of the layout matches $pattern"
  }
}

proc cell_of {pin} {
  set name [get_full_name $pin]
  string range $name 0 [expr {[string last / $name] - 1}]
}
proc master_of {pin} {
  get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name
}
# top-level instance of a cell, lanes numbered
proc unit_of {cell} {
  if {[regexp {^g_dec\[([0-9]+)\]\.u_dec_lane\.} $cell -> lane]} {
    return u_dec_lane$lane
  }
  if {[string first . $cell] < 0} {
    return top
  }
  lindex [split $cell .] 0
}
proc port_group {name prefixes} {
  foreach prefix $prefixes {
    if {[string match $prefix* $name]} {
      return ${prefix}*
    }
  }
  return others
}

# Class and group of one path, in this order of precedence: a start at an
# input port, an end at an output port, a clock gate enable, an SRAM input,
# an SRAM output, then register to register.
proc classify {start end} {
  global macros
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  if {$start_port && [get_property $start direction] eq "input"} {
    return [list inputs [port_group [get_full_name $start] {axi_ fetch_ recon_ ring_in scan_}]]
  }
  if {$end_port} {
    return [list outputs [port_group [get_full_name $end] {axi_ fetch_ recon_ ring_out scan_}]]
  }
  set end_master [master_of $end]
  if {[string match ICG* $end_master]} {
    return [list gates [unit_of [cell_of $end]]]
  }
  if {$end_master in $macros} {
    return [list sram_inputs $end_master]
  }
  if {$start_port} {
    return ""
  }
  set start_master [master_of $start]
  if {$start_master in $macros} {
    return [list sram_outputs $start_master]
  }
  # The timer names a register's output pin as the startpoint.
  if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter is_register_clock]]} {
    return [list registers [unit_of [cell_of $end]]]
  }
  return ""
}

# tally of count, worst slack and worst path under a key
proc tally {key slack start end} {
  global lines
  if {![dict exists $lines $key]} {
    dict set lines $key [list 0 $slack $start $end]
  }
  lassign [dict get $lines $key] count worst worst_start worst_end
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $end
  }
  dict set lines $key [list [incr count] $worst $worst_start $worst_end]
}

# path ends
# One path per endpoint, and a group count far above the endpoint count so
# that no group is cut short.
set endpoint_count [sta::endpoint_count]
set path_ends [find_timing_paths -path_delay max -group_path_count [expr {10 * $endpoint_count + 1000}] \
  -endpoint_path_count 1 -slack_max $limit]
# An endpoint may end paths of more than one group, so only its worst counts.
set worst_ends {}
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  if {$slack >= $limit} continue
  set end_name [get_full_name [get_property $path_end endpoint]]
  if {![dict exists $worst_ends $end_name] || $slack < [lindex [dict get $worst_ends $end_name] 0]} {
    dict set worst_ends $end_name [list $slack $path_end]
  }
}
set lines {}
set unclassified {}
set listed 0
set worst_listed ""
dict for {end_name worst_end} $worst_ends {
  lassign $worst_end slack path_end
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set class [classify $start $end]
  if {$class eq ""} {
    lappend unclassified "$start_name -> $end_name ([format %.1f $slack] ps)"
    continue
  }
  incr listed
  if {$worst_listed eq "" || $slack < $worst_listed} {
    set worst_listed $slack
  }
  lassign $class section group
  tally [list $section total] $slack $start_name $end_name
  tally [list $section $group] $slack $start_name $end_name
  if {$section eq "inputs" && $start_name in {axi_wready axi_arready axi_awready}} {
    tally [list inputs $start_name] $slack $start_name $end_name
  }
  # input paths into clock gates and SRAMs, shown again under those classes
  if {$section eq "inputs" && ![get_property $end is_port]} {
    set end_master [master_of $end]
    if {[string match ICG* $end_master]} {
      tally {gates from_inputs} $slack $start_name $end_name
    } elseif {$end_master in $macros} {
      tally {sram_inputs from_inputs} $slack $start_name $end_name
    }
  }

  # named lines
  set start_cell [expr {[get_property $start is_port] ? "" : [cell_of $start]}]
  set end_cell [expr {[get_property $end is_port] ? "" : [cell_of $end]}]
  set pointer [dict get $named pointer]
  if {[regexp $pointer $end_cell]} {
    tally {named pointer_end} $slack $start_name $end_name
    if {[regexp $pointer $start_cell] && [unit_of $start_cell] eq [unit_of $end_cell]} {
      tally {named pointer_loop} $slack $start_name $end_name
    }
  } elseif {[regexp $pointer $start_cell]} {
    tally {named pointer_start} $slack $start_name $end_name
  }
  foreach key {read_address write_address} {
    if {[regexp [dict get $named $key] $end_cell]} {
      tally [list named $key] $slack $start_name $end_name
    }
  }
}
if {[llength $unclassified]} {
  puts [join $unclassified \n]
  error "[llength $unclassified] endpoints below +$limit ps fit no class"
}
if {!$listed} {
  error "no functional setup endpoint below +$limit ps in $::env(DEF_FILE)"
}
set wns [expr {min(0.0, [sta::worst_slack_cmd max] * 1e12)}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# report
set titles {
  inputs "Inputs by port group"
  outputs "Outputs by port group"
  gates "Clock gate enables by unit"
  sram_inputs "SRAM inputs by macro"
  sram_outputs "SRAM outputs by macro"
  registers "Register to register by unit of the endpoint"
}
set order {
  inputs {axi_* axi_wready axi_arready axi_awready fetch_* recon_* ring_in* scan_* others}
  outputs {axi_* fetch_* recon_* ring_out* scan_* others}
}
set named_titles {
  pointer_end "decompressor pointer_q endpoints"
  pointer_loop "  of which pointer loop, from pointer_q"
  pointer_start "decompressor pointer_q to others"
  read_address "read master address registers"
  write_address "write master address registers"
}
set format "%-44s %6s %8s  %s"
proc row {label key} {
  global lines format
  if {![dict exists $lines $key]} {
    return [format $format $label 0 - -]
  }
  lassign [dict get $lines $key] count worst start end
  format $format $label $count [format %.1f $worst] "$start -> $end"
}

set report [open $::env(REPORT_FILE) w]
puts $report "Functional setup endpoints below +$limit ps at the $corner corner, by class"
puts $report "layout $::env(DEF_FILE), [expr {$routed ? {extracted wires} : {estimated wires}}]"
puts $report "core_clk period [format %g $period] ps, constraints/rfc_func.sdc with its derates and uncertainty"
puts $report "$endpoint_count endpoints timed, one path each, $listed below +$limit ps, [format %.0f $seconds] s"
puts $report "[llength $path_ends] path ends found below the limit, [dict size $worst_ends] endpoints among them"
puts $report ""
puts $report "Each endpoint is counted once. A path that starts at an input port is an input, else one"
puts $report "that ends at an output port is an output, else the endpoint's cell decides (clock gate, SRAM),"
puts $report "else a start at an SRAM clock pin, and the rest run from register to register."
puts $report "The lines for axi_wready, axi_arready and axi_awready are part of axi_*. Input paths into clock"
puts $report "gates and SRAMs are listed once more under those classes, outside their totals."
foreach {section title} $titles {
  puts $report ""
  puts $report $title
  puts $report [format $format class endpoints "worst ps" "worst path"]
  puts $report [row total [list $section total]]
  if {[dict exists $order $section]} {
    set groups [dict get $order $section]
  } else {
    set groups [lsort [lmap key [dict keys $lines] {
      expr {[lindex $key 0] eq $section && [lindex $key 1] ni {total from_inputs} ? [lindex $key 1] : [continue]}
    }]]
  }
  foreach group $groups {
    set label [expr {$group in {axi_wready axi_arready axi_awready} ? "  of which from $group" : "  $group"}]
    puts $report [row $label [list $section $group]]
  }
  if {$section in {gates sram_inputs}} {
    puts $report [row "  paths from input ports, listed as inputs" [list $section from_inputs]]
  }
}
puts $report ""
puts $report "Named paths, over all classes"
puts $report [format $format path endpoints "worst ps" "worst path"]
dict for {key title} $named_titles {
  puts $report [row $title [list named $key]]
}
puts $report ""
puts $report [format "endpoint classes: %d endpoints below +%s ps, worst %.1f ps, WNS %.1f ps, TNS %.1f ps" \
  $listed $limit $worst_listed $wns $tns]
close $report
puts [read [set channel [open $::env(REPORT_FILE)]]]
close $channel
