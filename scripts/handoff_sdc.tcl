# Standalone constraints of one mode, with the port budgets resolved on the routed block
# usage: openroad -exit -no_init scripts/handoff_sdc.tcl, with DEF_FILE, CORNER (a list),
# SPEF_FILE (one a corner), MODE_SDC and SDC_FILE set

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
puts $channel "# RFC block, constraints of [file tail $::env(MODE_SDC)] resolved on the routed layout by scripts/handoff_sdc.tcl"
puts -nonewline $channel $text
close $channel
puts [join $notes \n]
