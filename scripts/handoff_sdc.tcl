# Standalone constraints of one mode, with the port budgets resolved on the routed block
# usage: openroad -exit -no_init scripts/handoff_sdc.tcl, with DEF_FILE, CORNER (a list),
# SPEF_FILE (one a corner), MODE_SDC, SDC_FILE and CORE_PERIOD_PS set

source [file dirname [info script]]/../flow/handoff_load.tcl

# The port budgets follow the built tree, so the constraints are read as
# sign-off reads them and written back with every number resolved.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
close [file tempfile written .sdc]
write_sdc -no_timestamp -digits 3 $written

set channel [open $written]
set text [read $channel]
close $channel
file delete $written

# Every bound on a crossing or an asynchronous input is one period of the
# grade, as is core_clk's period in func mode. The constraints fall back to
# 1000 ps without CORE_PERIOD_PS, so each of these is held to the grade.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set"
}
set period $::env(CORE_PERIOD_PS)
set bounds [regexp -all -inline {set_max_delay(?:[^\n]*\\\n)*[^\n]*} $text]
if {![llength $bounds]} {
  error "no set_max_delay in the written constraints"
}
set periods [lmap bound $bounds {lindex [regexp -inline {\S+$} $bound] 0}]
if {[regexp {_func\.sdc$} $::env(MODE_SDC)]} {
  if {![regexp -line {^create_clock -name core_clk -period (\S+) } $text -> clock_period]} {
    error "no create_clock of core_clk in the written constraints"
  }
  lappend periods $clock_period
}
foreach value $periods {
  if {![string is double -strict $value] || abs($value - $period) > 0.001} {
    error "the written constraints hold $value ps where the grade's period is $period ps"
  }
}
puts "core_clk period of the grade $period ps in [llength $periods] places"

# Name the clock arrival that the port delays count from.
set references {}
foreach {match clock pin} [regexp -all -inline -line {\-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin 1
}
if {![dict size $references]} {
  error "no port delay counts from a clock arrival"
}
set notes {}
dict for {clock pins} $references {
  if {[dict size $pins] > 1} {
    error "port delays on $clock count from several pins: [dict keys $pins]"
  }
  set means [lmap name $corners {format "%.1f ps at %s" [mean_clock_arrival $clock $name] $name}]
  lappend notes "# Port delays on $clock count from its arrival at [lindex [dict keys $pins] 0], the register nearest"
  lappend notes "# the mean arrival of $clock at its registers, which is [join $means {, }]."
}
set first [lindex [regexp -inline -indices -line {^set_(input|output)_delay .*$} $text] 0 0]
set text [string range $text 0 $first-1][join $notes \n]\n[string range $text $first end]

set channel [open $::env(SDC_FILE) w]
puts $channel "# RFC block, constraints of [file tail $::env(MODE_SDC)] for the speed grade of [format %g $period] ps,\
  resolved on the routed layout by scripts/handoff_sdc.tcl"
puts -nonewline $channel $text
close $channel
puts [join $notes \n]
