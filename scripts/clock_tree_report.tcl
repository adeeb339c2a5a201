# Insertion delay and skew of core_clk over every flop and SRAM clock pin
# usage: openroad -exit -no_init scripts/clock_tree_report.tcl, with DEF_FILE
# and REPORT_FILE set; the slow corner, late arrivals with derates

source [file dirname [info script]]/load_layout.tcl
set insertion_limit 350.0
set skew_limit 80.0

# arrivals
set arrivals {}
foreach pin [clock_sinks] {
  lappend arrivals [list [get_full_name $pin] [clock_arrival $pin max] [clock_arrival $pin min]]
}
if {[llength $arrivals] < 1000} {
  error "only [llength $arrivals] clock sinks found"
}
set late [lsort -real -index 1 $arrivals]
set earliest [lindex $late 0]
set latest [lindex $late end]
set insertion [lindex $latest 1]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
set macros [lsearch -all -inline -regexp $arrivals {u_macro/}]
if {[llength $macros] != 26} {
  error "[llength $macros] SRAM clock pins found, not 26"
}

# spread by kind of sink
proc spread {rows} {
  set values [lsort -real [lmap row $rows {lindex $row 1}]]
  format "%6.1f %6.1f %6.1f" [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}
set flops [lsearch -all -inline -not -regexp $arrivals {u_macro/}]
set report [open $::env(REPORT_FILE) w]
puts $report "Clock tree of core_clk at the slow corner, late arrivals with derates (ps)"
puts $report "layout $::env(DEF_FILE)"
puts $report ""
puts $report [format "%-22s %6s %6s %6s %6s" "Sinks" count least mean most]
puts $report [format "%-22s %6d %s" "flops" [llength $flops] [spread $flops]]
puts $report [format "%-22s %6d %s" "SRAM clock pins" [llength $macros] [spread $macros]]
puts $report [format "%-22s %6d %s" "all" [llength $arrivals] [spread $arrivals]]
puts $report ""
puts $report [format "earliest sink %s %.1f" [lindex $earliest 0] [lindex $earliest 1]]
puts $report [format "latest sink   %s %.1f" [lindex $latest 0] [lindex $latest 1]]
puts $report ""
set failed 0
foreach {name value limit} [list insertion_delay_ps $insertion $insertion_limit skew_ps $skew $skew_limit] {
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts $report [format "%-20s %7.1f  limit %5.1f  %s" $name $value $limit $verdict]
}

# release 1.3 keeps 15 ps of insertion and 5 ps of skew in hand
foreach {name value limit margin} [list insertion_margin_ps [expr {$insertion_limit - $insertion}] $insertion_limit 15.0 \
    skew_margin_ps [expr {$skew_limit - $skew}] $skew_limit 5.0] {
  set verdict [expr {$value >= $margin ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts $report [format "%-20s %7.1f  least %5.1f  %s" $name $value $margin $verdict]
}
close $report
puts [read [set channel [open $::env(REPORT_FILE)]]]
close $channel
if {$failed} {
  error "clock tree misses its targets, see $::env(REPORT_FILE)"
}
