# Slew at every clock pin of the tree, gates included
# usage: openroad -exit -no_init scripts/clock_slew_report.tcl, with DEF_FILE,
# REPORT_FILE and CORNER (slow or typical) set

source [file dirname [info script]]/load_layout.tcl
set slew_limit 60.0
set listed_pins 50

# Manhattan distance between the centres of two pins, in um
proc pin_distance {from to} {
  set a [[sta::sta_to_db_pin $from] getBBox]
  set b [[sta::sta_to_db_pin $to] getBBox]
  ord::dbu_to_microns [expr {abs(([$a xMin] + [$a xMax]) / 2 - ([$b xMin] + [$b xMax]) / 2) + abs(([$a yMin] + [$a yMax]) / 2 - ([$b yMin] + [$b yMax]) / 2)}]
}

# pins above the limit in a list of rows
proc above {group} {
  llength [lmap row $group {expr {[lindex $row 3] > $::slew_limit ? 1 : [continue]}}]
}

# pins of the clock network
# Every input pin on a net that the clock ports reach through tree buffers,
# clock gates and the ring clock mux. In functional mode the mux passes
# ring_clk, so the ring branch below it is timed on ring_clk.
set kinds {
  buffer "tree buffer inputs"
  gate "clock gates"
  mux "ring clock mux"
  flop "flops"
  spare "spare flops"
  macro "SRAM and register file"
  other "other cells"
}
set rows {}
set seen_nets {}
set queue [get_nets {core_clk ring_clk}]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net_name [get_full_name $net]
  if {[dict exists $seen_nets $net_name]} continue
  dict set seen_nets $net_name 1
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set follow 0
    if {$master in $macros} {
      set kind macro
    } elseif {[string match ICG* $master]} {
      set kind gate
      set follow 1
    } elseif {$cell_name eq "u_ring_clock_mux.u_cell"} {
      set kind mux
      set follow 1
    } elseif {[get_property $pin is_register_clock]} {
      set kind [expr {[string match spare_* $cell_name] ? "spare" : "flop"}]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set kind buffer
      set follow 1
    } else {
      set kind other
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "no slew at [get_full_name $pin]"
    }
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    set clock [expr {[llength $clocks] ? [join $clocks ,] : "none"}]
    set distance [expr {[llength $driver] ? [format %.1f [pin_distance $driver $pin]] : "-"}]
    lappend rows [list [get_full_name $pin] $kind $clock [expr {$slew * 1.0}] $master $distance]
    if {$follow} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne ""} {
          lappend queue $output_net
        }
      }
    }
  }
}

# every register and macro clock pin reached
# A load that lost the tree or the constraints must not pass on a short list.
set checked [dict create]
foreach row $rows {
  dict set checked [lindex $row 0] 1
}
set registers [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
if {[llength $registers] < 1000} {
  error "only [llength $registers] register clock pins in $::env(DEF_FILE)"
}
set missed [lmap name [concat $registers [lmap pin [clock_sinks] {get_full_name $pin}]] {
  expr {[dict exists $checked $name] ? [continue] : $name}
}]
if {[llength $missed]} {
  error "[llength $missed] register or SRAM clock pins are off the clock network, [lindex $missed 0] first"
}
set macro_pins [llength [lsearch -all -index 1 $rows macro]]
if {$macro_pins != 26} {
  error "$macro_pins SRAM and register file clock pins found, not 26"
}

# worst pin by kind and clock
set rows [lsort -real -decreasing -index 3 $rows]
set over {}
foreach row $rows {
  if {[lindex $row 3] > $slew_limit} {
    lappend over $row
  }
}
set worst [lindex $rows 0 3]
set verdict [expr {$worst <= $slew_limit ? "pass" : "FAIL"}]

set report [open $::env(REPORT_FILE) w]
puts $report "Slew at the clock pins of the tree at the $corner corner, late, worse of rise and fall (ps)"
puts $report "layout $::env(DEF_FILE), [expr {$routed ? {extracted wires} : {estimated wires}}]"
puts $report "limit [format %.1f $slew_limit] ps at every pin"
puts $report ""
set format "%-24s %-9s %6s %6s %7s  %s"
puts $report [format $format "Pins" clock count above worst "worst pin"]
foreach clock {core_clk ring_clk} {
  foreach {kind label} $kinds {
    set group [lsearch -all -inline -index 1 [lsearch -all -inline -index 2 $rows $clock] $kind]
    if {![llength $group]} continue
    puts $report [format $format $label $clock [llength $group] [above $group] [format %.1f [lindex $group 0 3]] [lindex $group 0 0]]
  }
}
set others [lsearch -all -inline -index 2 -not -regexp $rows {^(core_clk|ring_clk)$}]
if {[llength $others]} {
  puts $report [format $format "pins of other clocks" "" [llength $others] [above $others] [format %.1f [lindex $others 0 3]] [lindex $others 0 0]]
}
puts $report [format $format all "" [llength $rows] [above $rows] [format %.1f $worst] [lindex $rows 0 0]]
puts $report ""
puts $report "Pins above [format %.1f $slew_limit] ps: [llength $over], with the cell and the distance (um) from the net's driver"
if {[llength $over] > $listed_pins} {
  puts $report "the first $listed_pins of them:"
}
foreach row [lrange $over 0 [expr {$listed_pins - 1}]] {
  lassign $row name kind clock slew master distance
  puts $report [format "  %7.1f  %-60s %-24s %-9s %6s" $slew $name $master $clock $distance]
}
puts $report ""
puts $report [format "%-20s %7.1f  limit %5.1f  %s" clock_pin_slew_ps $worst $slew_limit $verdict]
close $report
puts [read [set channel [open $::env(REPORT_FILE)]]]
close $channel
if {$verdict eq "FAIL"} {
  error "[llength $over] clock pins above $slew_limit ps of slew, see $::env(REPORT_FILE)"
}
