# Liberty timing model of the routed block at one corner
# env: DEF_FILE, CORNER, SPEF_FILE, SDC_FILE, LIBERTY_FILE, CORE_PERIOD_PS, and LIBRARY_NAME
# (rfc_CORNER unless set)

source [file dirname [info script]]/handoff_load.tcl

# One corner a session, so that no arc of another corner's libraries ends up
# in this view. The constraints set no driving cell on the ports, because the
# model would count it into every arc from core_clk and the top counts its own.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set period [require_core_period]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set library [expr {[info exists ::env(LIBRARY_NAME)] ? $::env(LIBRARY_NAME) : "rfc_$corner"}]
write_timing_model -library_name $library -cell_name rfc $::env(LIBERTY_FILE)

# caveat in the header
set note "Timed with a core_clk period of [format %g $period] ps. Paths to and from\
  the SRAMs inside this model rest on the typical-only views of fakeram7_256x32,\
  fakeram7_256x34 and fakeregfile_64x64, which serve every corner, so they are estimates."
set channel [open $::env(LIBERTY_FILE)]
set text [read $channel]
close $channel
if {![regsub {comment : "";} $text "comment : \"$note\";" text]} {
  error "no comment attribute in the header of $::env(LIBERTY_FILE)"
}
set channel [open $::env(LIBERTY_FILE) w]
puts -nonewline $channel $text
close $channel
puts "model $library: [file size $::env(LIBERTY_FILE)] bytes"
