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
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_1_grt_timing.txt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_timing.txt
report_tns -digits 1 >> $reports/5_1_grt_timing.txt
# Detours of the global routes can take a net past its slew limit.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 2
# The layout tool reads hold at the input ports about 12 ps better than
# sign-off at FF: it puts the mean clock arrival that the port budgets count
# from 8 ps later and the capturing flops 4 ps earlier. With the common 5 ps
# in hand six inputs missed hold at sign-off by up to 5.2 ps (and scan_in[3]
# by 4.7 ps in shift mode once they were mended), so the hold
# repair sees the inputs 12 ps earlier than the budget, and the budget is set
# back afterwards. A 20 ps margin for every path instead took 13,262 buffers.
set data_inputs [get_ports -filter "direction == input" {axi_* fetch_* recon_* scan_in*}]
set_input_delay {*}[at_mean_arrival core_clk] -min -12 $data_inputs
repair_timing -hold -hold_margin 5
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
