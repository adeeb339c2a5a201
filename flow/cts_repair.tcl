# Timing repair behind the clock tree

set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)
set reports $build/reports
source $flow_dir/load_corners.tcl
source $flow_dir/checks.tcl
set_thread_count 8

read_db $build/4_1_tree.odb

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source $flow_dir/dont_use.tcl
estimate_parasitics -placement

# Port budgets now count from the mean clock arrival of the built tree, so
# the constraints are read again with the tree in place. They are read after
# the wires are estimated, as sign-off reads them after extraction: a
# reference register picked on a tree without wires sat 10 to 12 ps after the
# mean on the routed layout and made the inputs look 8.6 ps later at FF.
set ::rfc_test_free 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

proc report_stage {stage} {
  set file $::reports/$stage.txt
  report_worst_slack -max -digits 1 > $file
  report_worst_slack -min -digits 1 >> $file
  foreach scene {slow fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 1 -format end -digits 1 >> $file
  }
  report_tns -digits 1 >> $file
  report_design_area >> $file
  puts [read [set channel [open $file]]]
  close $channel
}
report_stage 4_tree_timing

# new scan nets
# The scan reorder of the tree step leaves SI nets that no design-rule repair
# has seen, and the last steps of its walk can cross the die (205 um from the
# tags to chain 7's last flop). The margin covers the difference between the
# estimate and the extracted wires, 0.44 ns against 0.32 at SS unrepaired.
repair_design -slew_margin 20 -cap_margin 10

# setup at the slow corner, hold at both
# Hold is repaired here to 0 ps only. The 5 ps margin that covers the
# difference between the estimate and the extracted wires is taken at global
# route, on wires nearer the final ones: taken here too, it left 368 buffers
# in release 1.2 that no sign-off corner or mode needed. The SRAM inputs
# bring their own 50 ps hold in their views.
repair_timing -setup -setup_margin 5
repair_hold 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts_timing
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/4_cts_hold_paths.txt

write_db $build/4_cts.odb
write_def $build/4_cts.def
