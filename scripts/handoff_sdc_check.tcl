# Written constraints of one mode read back on the netlist, timed at one corner
# usage: openroad -exit -no_init scripts/handoff_sdc_check.tcl, with VERILOG_FILE, CORNER,
# SPEF_FILE, SDC_FILE and REPORT_FILE set

source [file dirname [info script]]/../flow/handoff_load.tcl
source [file dirname [info script]]/../flow/checks.tcl

read_constraints $::env(SDC_FILE)
require_constrained $::env(REPORT_FILE)
puts "[file tail $::env(SDC_FILE)]: no unconstrained endpoint or unclocked register"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
