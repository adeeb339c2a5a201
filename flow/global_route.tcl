# Global route

set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)
set reports $build/reports
source $flow_dir/load_corners.tcl
source $flow_dir/checks.tcl
set_thread_count 8

read_db $build/4_cts.odb
set ::rfc_test_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
source $flow_dir/dont_use.tcl

# M8 and M9 carry only power
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# timing on the global routes, repaired where it slipped
# The constraints are read again on the routed estimate, so that the port
# budgets' reference register is the one nearest the mean with wires.
estimate_parasitics -global_routing
read_constraints $::env(SDC_FILE)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_1_grt_timing.txt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_timing.txt
report_tns -digits 1 >> $reports/5_1_grt_timing.txt
# Detours of the global routes can take a net past its slew limit.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 2
# The layout tool reads hold at the input ports about 4 ps better than
# sign-off at FF, because it takes the capturing flops about 4 ps earlier.
# The hold repair therefore sees the data inputs and scan_in 4 ps earlier
# than the budget, and the budget is set back afterwards. Release 1.2 took
# 12 ps here, 8 ps of it for a reference register picked before the wires
# were estimated, which the reading order above now avoids.
set data_inputs [get_ports -filter "direction == input" {axi_* fetch_* recon_* scan_in*}]
set_input_delay {*}[at_mean_arrival core_clk] -min -4 $data_inputs
repair_hold 5
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $data_inputs
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $reports/5_1_grt_timing.txt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_timing.txt
report_tns -digits 1 >> $reports/5_1_grt_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_1_grt_hold_paths.txt
report_design_area >> $reports/5_1_grt_timing.txt
puts [read [set channel [open $reports/5_1_grt_timing.txt]]]
close $channel

write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def
