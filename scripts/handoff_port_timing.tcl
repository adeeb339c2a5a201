# Setup and hold slack at a few ports, of the routed block or of its timing model in a small top
# usage: openroad -exit -no_init scripts/handoff_port_timing.tcl, with CORNER, SDC_FILE,
# CORE_PERIOD_PS, PORTS and FIGURES_FILE set, and DEF_FILE with SPEF_FILE for the block, or
# LIBERTY_FILE, LEF_FILE and NETLIST_FILE (for the port list) for the model

set ports $::env(PORTS)

if {[info exists ::env(LIBERTY_FILE)]} {
  set side model
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $::env(LEF_FILE)
  # The model goes first because the first library sets the time unit. The
  # macros' libraries serve only the derates that the constraints name.
  read_liberty $::env(LIBERTY_FILE)
  foreach macro {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }

  # a top with the block's ports, wired straight to one instance
  set declarations {}
  set channel [open $::env(NETLIST_FILE)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    } elseif {[llength $declarations] && ![regexp {^\s*(input|output|inout|wire)\s} $line]} {
      break
    }
  }
  close $channel
  if {[llength $declarations] < 40} {
    error "found [llength $declarations] port declarations in $::env(NETLIST_FILE)"
  }
  set names [lmap declaration $declarations {lindex $declaration 2}]
  set top [file rootname $::env(FIGURES_FILE)]_top.v
  set channel [open $top w]
  puts $channel "module rfc_top ([join $names {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $channel "  $direction $range$name;"
  }
  puts $channel "  rfc u_rfc ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $top
  link_design rfc_top
} else {
  set side block
  source [file dirname [info script]]/../flow/handoff_load.tcl
}

# Port delays count from the clock edge at core_clk here, on both sides,
# because the model holds no registers whose arrival they could follow. The
# model's checks already hold the derates, and its arcs to the outputs take
# the derates of the constraints like any cell, so both sides read the same
# file.
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# period of the grade
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set"
}
set period [get_property [get_clocks core_clk] period]
if {abs($period - $::env(CORE_PERIOD_PS)) > 0.001} {
  error "core_clk has a period of $period ps, not the $::env(CORE_PERIOD_PS) ps of the grade"
}

proc worst_slack {port check} {
  set direction [get_property [get_ports $port] direction]
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $where [get_ports $port] -path_delay $check -group_path_count 1]
  if {![llength $paths]} {
    error "no $check path at $port"
  }
  expr {[get_property [lindex $paths 0] slack] * 1.0}
}

set figures {}
foreach port $ports {
  foreach check {max min} {
    dict set figures $port $check [worst_slack $port $check]
    puts [format "%s %-22s %-5s %8.1f ps" $side $port [dict get {max setup min hold} $check] [dict get $figures $port $check]]
  }
}
set channel [open $::env(FIGURES_FILE) w]
puts $channel $figures
close $channel

# The model side compares its figures with those of the block.
if {$side eq "model"} {
  set channel [open $::env(BLOCK_FIGURES_FILE)]
  set block_figures [read $channel]
  close $channel
  # An optimistic view hides misses from the parent, so optimism fails at
  # every figure. A pessimistic one only makes the parent repair more, which
  # matters where the block's own slack is small, so pessimism beyond the
  # bound fails only below CLOSE_PS of slack, and is printed above it.
  set bound $::env(BOUND_PS)
  set close $::env(CLOSE_PS)
  set failed 0
  puts [format "%-22s %-6s %9s %9s %9s" "port, $::env(CORNER), [format %g $period] ps" check block model difference]
  foreach port $ports {
    foreach check {max min} {
      set block_slack [dict get $block_figures $port $check]
      set model_slack [dict get $figures $port $check]
      set difference [expr {$model_slack - $block_slack}]
      set verdict ""
      if {$difference > $bound || ($difference < -$bound && $block_slack < $close)} {
        set verdict FAIL
      } elseif {$difference < -$bound} {
        set verdict "pessimistic, block slack over $close ps"
      }
      if {$verdict eq "FAIL"} {
        incr failed
      }
      puts [format "%-22s %-6s %9.1f %9.1f %9.1f %s" $port [dict get {max setup min hold} $check] \
        $block_slack $model_slack $difference $verdict]
    }
  }
  if {$failed} {
    error "$failed figures of the model are optimistic by more than $bound ps, or pessimistic by more than that below $close ps of slack"
  }
}
