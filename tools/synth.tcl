# Synthesis of the RFC block at the slow corner
# usage: gatesyn tools/synth.tcl NETLIST REPORT_DIR DEC_LANES SOURCES..

lassign $argv netlist report_dir dec_lanes
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM

# libraries, LVT first so that flops and buffers default to it
foreach vt {LVT RVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $nldm/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
foreach macro {fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64} {
  read_liberty $nldm/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $platform/setRC.tcl
set_thread_count 8

# Scan replaces every flop by SDFH after the floorplan, so we keep out the
# flops without a scan twin (DFFHQx4, DFFLQx4), the latches and the scan cells
# themselves. The tiny xp and x1p cells are kept out for routing, as the
# platform does.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Flops in LVT only, so that the clock tree sees one flavour of sinks.
set_dont_use {*DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL}

# Synthesis maps an AO22 onto an AO32x1 with A2 and A3 joined, and the like
# onto the wider AND-OR cells, wherever the wider cell is the smaller one.
# The layout tool times such joined inputs as switching together and OpenSTA
# one by one, 14 ps apart at SS, so we keep these cells out.
set_dont_use {AO32x1_* AO331x* AO332x* OA331x* OA332x* AO33x2_* OA33x2_*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top rfc -parameter DEC_LANES=$dec_lanes {*}$sources
set rfc_test_free 1
read_sdc -read_dir /opt/signoff constraints/rfc_func.sdc

# clock gates and the ring clock mux
# An enable that is constant in some build would let synthesis drop a gate,
# and the mux must stay the single and-or cell that the RTL places.
set_dont_touch [get_cells -hierarchical *u_gate*]
set_dont_touch [get_cells u_ring_clock_mux]

synthesize -effort high -stages $report_dir/synth_stages
report_results > $report_dir/synth_results.txt
report_design_area > $report_dir/synth_area.txt
puts "synthesis: [llength [get_cells *]] cells"
report_cell_usage > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
write_netlist $netlist
