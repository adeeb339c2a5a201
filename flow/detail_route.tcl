# Fill and detailed route

set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)
set reports $build/reports
source $flow_dir/load_corners.tcl
source $flow_dir/checks.tcl
set_thread_count 8

read_db $build/5_1_grt.odb
set ::rfc_test_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
source $flow_dir/dont_use.tcl

# Every row is filled before the router runs, so that the filler and decap
# cells' rails are known to it.
# Each gap takes filler of its neighbours' threshold, so all three are given.
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
# The router can leave a ring of wire on a net, which the wiring check
# counts as a fault, so we open those.
finish_route
check_antennas -report_file $reports/5_2_antenna.rpt

write_db $build/5_2_route.odb
write_def $build/5_2_route.def

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_worst_slack -max -digits 1 > $reports/5_2_route_timing.txt
report_worst_slack -min -digits 1 >> $reports/5_2_route_timing.txt
report_tns -digits 1 >> $reports/5_2_route_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_2_route_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_2_route_hold_paths.txt
puts [read [set channel [open $reports/5_2_route_timing.txt]]]
close $channel
