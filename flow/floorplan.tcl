# Floorplan

set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
source $flow_dir/load.tcl
source $flow_dir/checks.tcl
set_thread_count 8

read_verilog $build/synth.v
link_design rfc
set ::rfc_test_free 1
read_constraints $::env(SDC_FILE)
require_constrained $reports/2_unconstrained.txt

# outline
# The outline was frozen with the RTL: 4,091 sites by 545 rows of core inside a margin of eight
# rows, derived in the floorplan document from the netlist at the freeze. The utilization of the
# current netlist is only reported.
set row_height 0.27
set site_width 0.054
set core_width [expr {4091 * $site_width}]
set core_height [expr {545 * $row_height}]
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros, with their halos cut out of the rows
source $flow_dir/macros.tcl
require_legal_macros
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pins
source $flow_dir/pins.tcl

# power grid
source $flow_dir/pdn.tcl
require_supplies

# routing layers
# M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M4-M7

# scan replacement
source $flow_dir/scan_swap.tcl
global_connect
require_supplies

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
