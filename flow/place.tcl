# Placement

set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)
set reports $build/reports
source $flow_dir/load.tcl
source $flow_dir/checks.tcl
set_thread_count 8

read_db $build/2_floorplan.odb
set ::rfc_test_free 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
# The clock will run on M5, whose resistance is a third of the platform's
# average clock wire.
set_wire_rc -clock -layer M5
source $flow_dir/dont_use.tcl

# first global placement; the pins are fixed at the floorplan (pins.tcl)
# A trial with another seed gets the placer's option for it from the tool
# setup (PLACE_SEED_OPTIONS), and the build runs without.
set density 0.60
set seed_options [expr {[info exists ::env(PLACE_SEED_OPTIONS)] ? $::env(PLACE_SEED_OPTIONS) : ""}]
global_placement -skip_io -density $density {*}$seed_options
global_placement -timing_driven -routability_driven -density $density {*}$seed_options
write_db $build/3_1_global.odb
write_def $build/3_1_global.def

# spare cell groups, fixed before the chains are stitched
source $flow_dir/spares.tcl

# scan chains by location
source $flow_dir/scan_stitch.tcl
require_constrained $reports/3_unconstrained.txt
write_db $build/3_2_scan.odb
write_def $build/3_2_scan.def

# placement with the chains, then repair
global_placement -incremental -timing_driven -routability_driven -density $density
# Every switching port gets a buffer of its own at its pin.
buffer_ports

# The ring reset drives only asynchronous clears, which buffer_ports leaves out.
# Repair's buffer removal takes a plain inserted buffer out again whenever it
# runs on setup misses, so the port buffer is kept from every later repair.
insert_buffer -net ring_rst_n -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ring_reset_buffer -net_name ring_reset_buffered
set_dont_touch [get_cells ring_reset_buffer*]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
require_legal_macros
require_supplies

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/3_place_wns.txt
report_tns -digits 3 >> $reports/3_place_wns.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/3_place_paths.txt
report_design_area > $reports/3_place_area.txt

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
