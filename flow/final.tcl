# Final checks and views of the routed layout

set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)
set reports $build/reports
source $flow_dir/load_corners.tcl
source $flow_dir/checks.tcl
set_thread_count 8

read_db $build/5_3_eco.odb
set ::rfc_test_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl

# placement, antennas, wiring and the router's rules
check_placement -verbose
require_legal_macros
require_supplies
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
file delete $reports/final_drc.rpt
detailed_route -check_only -output_drc $reports/final_drc.rpt
set markers [regexp -all -line {^violation type} [read [set channel [open $reports/final_drc.rpt]]]]
close $channel
puts "final checks: $antennas antenna violations, $markers router markers"
if {$antennas || $markers} {
  error "the routed layout fails its checks, see $reports"
}

# The router may leave a ring of wire on a net. A ring is neither an open nor
# a short, so the wiring check only lists what it finds.
check_wiring -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# timing on extracted wires, both corners, with the port budgets' reference
# register picked again on them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_constraints $::env(SDC_FILE)
report_worst_slack -max -digits 1 > $reports/final_timing.txt
report_worst_slack -min -digits 1 >> $reports/final_timing.txt
report_tns -digits 1 >> $reports/final_timing.txt
report_design_area >> $reports/final_timing.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/final_hold_paths.txt
puts [read [set channel [open $reports/final_timing.txt]]]
close $channel
