# Clock arrival and slack at each SRAM against its launching and capturing flops
# usage: openroad -exit -no_init scripts/sram_table.tcl, with DEF_FILE,
# REPORT_FILE and CORNER (slow or fast) set

source [file dirname [info script]]/load_layout.tcl

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
proc arrival {pin} {
  expr {([clock_arrival $pin max] + [clock_arrival $pin min]) / 2}
}
proc worst {pins property} {
  set values {}
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < 1e20} {
      lappend values [expr {$slack * 1.0}]
    }
  }
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::min {*}$values
}
proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      lappend found $pin
    }
  }
  return $found
}

# Manhattan distance between the centres of two instance pins, in um
proc pin_distance {from to} {
  set a [$from getBBox]
  set b [$to getBBox]
  ord::dbu_to_microns [expr {abs(([$a xMin] + [$a xMax]) / 2 - ([$b xMin] + [$b xMax]) / 2) + abs(([$a yMin] + [$a yMax]) / 2 - ([$b yMin] + [$b yMax]) / 2)}]
}

# clock pins and the data pins that each one times
set rows {}
set gate_rows {}
set failed 0
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set pins [get_pins -of_objects [get_cells $name]]
  set clocks [lsort [lmap pin $pins {expr {[get_property $pin lib_pin_name] in {clk rclk wclk} ? [get_property $pin lib_pin_name] : [continue]}}]]
  foreach clock $clocks {
    set inputs {}
    set outputs {}
    foreach pin $pins {
      set port [get_property $pin lib_pin_name]
      if {$port in {clk rclk wclk}} continue
      if {[get_nets -quiet -of_objects $pin] eq ""} continue
      if {$clock eq "rclk" && ![string match r* $port]} continue
      if {$clock eq "wclk" && ![string match w* $port]} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    set clock_pin [get_pins $name/$clock]
    set sram_arrival [arrival $clock_pin]
    set launch [clock_pins_of [get_fanin -to $inputs -startpoints_only -flat]]
    set launch [lsearch -all -inline -not -exact $launch $clock_pin]
    if {![llength $launch]} {
      error "no launching flops for $name/$clock"
    }
    set launch_arrival [mean [lmap pin $launch {arrival $pin}]]
    set setup_in [worst $inputs slack_max]
    set hold_in [worst $inputs slack_min]
    set capture_arrival ""
    set setup_out ""
    set hold_out ""
    set capture {}
    if {[llength $outputs]} {
      foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        foreach clock_input [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
          lappend capture $clock_input
        }
      }
      set capture [lsort -unique $capture]
      if {![llength $capture]} {
        error "no capturing flops for $name/$clock"
      }
      set capture_arrival [mean [lmap pin $capture {arrival $pin}]]
      set setup_out [worst $outputs slack_max]
      set hold_out [worst $outputs slack_min]
    }
    foreach slack [list $setup_in $hold_in $setup_out $hold_out] {
      if {$slack ne "" && $slack < 0} {
        set failed 1
      }
    }
    if {$setup_in eq "" || $hold_in eq "" || ([llength $outputs] && ($setup_out eq "" || $hold_out eq ""))} {
      error "no slack found at $name/$clock"
    }
    lappend rows [list $name/$clock $sram_arrival [llength $launch] $launch_arrival [llength $capture] $capture_arrival \
      $setup_in $hold_in $setup_out $hold_out]

    # the clock gate that drives the pin, its delay, wire and enable
    set gate_net [[$inst findITerm $clock] getNet]
    set gate ""
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "$name/$clock is not driven by a clock gate"
    }
    set gate_name [$gate getName]
    set gate_clock [get_pins $gate_name/CLK]
    set enable [get_pins $gate_name/ENA]
    set length [pin_distance [$gate findITerm GCLK] [$inst findITerm $clock]]
    set tap_net [[$gate findITerm CLK] getNet]
    set tap_driver ""
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap_driver $iterm
      }
    }
    set tap_length [expr {$tap_driver eq "" ? "" : [pin_distance $tap_driver [$gate findITerm CLK]]}]
    lappend gate_rows [list $name/$clock [[$gate getMaster] getName] [arrival $gate_clock] \
      [expr {$sram_arrival - [arrival $gate_clock]}] $length $tap_length [worst $enable slack_max] [worst $enable slack_min]]
    if {[worst $enable slack_max] eq "" || [worst $enable slack_min] eq ""} {
      error "no enable slack at $gate_name"
    }
    if {[worst $enable slack_max] < 0 || [worst $enable slack_min] < 0} {
      set failed 1
    }
  }
}
if {$macros != 24 || [llength $rows] != 26} {
  error "$macros macros and [llength $rows] clock pins, not 24 and 26"
}

proc cell {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}
set report [open $::env(REPORT_FILE) w]
puts $report "SRAM clock arrival and slack at the $corner corner (ps), estimates"
puts $report "The SRAM views are abstract and typical only, so every figure that involves an SRAM is an estimate."
puts $report "Arrivals are the mean of early and late with derates. Lead is the launching flops' mean arrival less the SRAM's."
puts $report "layout $::env(DEF_FILE)"
puts $report ""
set format "%-58s %7s %6s %7s %6s %7s %7s %7s %7s %7s %7s"
puts $report [format $format "SRAM clock pin" arrival launch arrival lead capture arrival "setup" "hold" "setup" "hold"]
puts $report [format $format "" "" flops "" "" flops "" in in out out]
foreach row $rows {
  lassign $row pin sram launch_count launch capture_count capture setup_in hold_in setup_out hold_out
  puts $report [format $format $pin [cell $sram] $launch_count [cell $launch] [cell [expr {$launch - $sram}]] \
    [expr {$capture_count ? $capture_count : "-"}] [cell $capture] [cell $setup_in] [cell $hold_in] [cell $setup_out] [cell $hold_out]]
}
puts $report ""
puts $report "SRAM clock gates: the gate's clock pin arrival, its delay to the SRAM pin, the pin-to-pin distance (um)"
puts $report "of the gated net and of the tree net from its driver to the gate, and the enable's setup and hold slack"
puts $report "at the gate's clock pin."
puts $report ""
set format "%-58s %-24s %7s %6s %7s %7s %7s %7s"
puts $report [format $format "SRAM clock pin" "gate" arrival delay "gated" "tree" "enable" "enable"]
puts $report [format $format "" "" "" "" net net setup hold]
foreach row $gate_rows {
  lassign $row pin master gate_arrival delay length tap_length setup hold
  puts $report [format $format $pin $master [cell $gate_arrival] [cell $delay] [cell $length] [cell $tap_length] [cell $setup] [cell $hold]]
}
puts $report ""
puts $report "sram_slack [expr {$failed ? "FAIL" : "pass"}]"
close $report
puts [read [set channel [open $::env(REPORT_FILE)]]]
close $channel
if {$failed} {
  error "an SRAM path misses setup or hold, see $::env(REPORT_FILE)"
}
