# Scan chain lengths of a layout, as the stitch report gives them
# env: DEF_FILE, CHAIN_REPORT; NETLIST_EDIT names a script that changes the design first

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)
if {[info exists ::env(NETLIST_EDIT)]} {
  source $::env(NETLIST_EDIT)
}
source [file dirname [info script]]/scan_chains.tcl

set block [ord::get_db_block]
set scan_flops [chain_flop_count $block]
set lines {}
set faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set trace [trace_scan_chain $block $chain $scan_flops]
  lappend faults {*}[dict get $trace faults]
  if {[dict get $trace length] == 0} {
    lappend faults "chain $chain has no flops"
    continue
  }
  lappend lines "scan chain $chain: [dict get $trace length] flops, last [chain_name [[dict get $trace last] getName]]"
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL $fault"
  }
  error "scan chains of $::env(DEF_FILE): [llength $faults] faults"
}

set report [open $::env(CHAIN_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
