# RFC functional mode (times in ps, loads in fF)

# speed grade
# Both grades share these constraints. CORE_PERIOD_PS is the functional
# core_clk period of the grade (1000 or 937.5), set by the flow and by each
# sign-off level, and it also bounds every crossing and asynchronous input.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 1000
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs
# Scan enable and test mode are low in functional operation. Synthesis and
# layout set rfc_test_free and leave both free, so that repair also sees the
# shift paths and the ring node on core_clk behind its clock mux.
set test_free [expr {[info exists ::rfc_test_free] && $::rfc_test_free}]
if {!$test_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM models have a single view, so they get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_256x34 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_256x34 */fakeregfile_64x64}]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# north, AXI4 manager
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_input_delay {*}$core_outside -max 500 $axi_inputs
set_output_delay {*}$core_outside -min 0 $axi_outputs
set_output_delay {*}$core_outside -max 500 $axi_outputs

# east, fetch request and response
set fetch_inputs [get_ports -filter "direction == input" fetch_*]
set fetch_outputs [get_ports -filter "direction == output" fetch_*]
set_input_delay {*}$core_outside -min 0 $fetch_inputs
set_input_delay {*}$core_outside -max 350 $fetch_inputs
set_output_delay {*}$core_outside -min 0 $fetch_outputs
set_output_delay {*}$core_outside -max 350 $fetch_outputs

# south, reconstruction input
set recon_inputs [get_ports -filter "direction == input" recon_*]
set recon_outputs [get_ports -filter "direction == output" recon_*]
set_input_delay {*}$core_outside -min 0 $recon_inputs
set_input_delay {*}$core_outside -max 400 $recon_inputs
set_output_delay {*}$core_outside -min 0 $recon_outputs
set_output_delay {*}$core_outside -max 400 $recon_outputs

# west, scan ports
# Scan enable is low in this mode, so the chains carry no data and their
# ports have no budget here. The ports get core_clk without a delay, so that
# the first and last flop of each chain stay timed, and we bound their paths
# like asynchronous ports with no hold check. test_mode gates scan_out low in
# this mode, so only the layout setting, with test_mode free, has paths to it.
set_input_delay {*}$core_outside 0 [get_ports scan_in*]
set_output_delay {*}$core_outside 0 [get_ports scan_out*]
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
# Layout keeps their hold checks, which are those of shift mode, so that
# hold repair covers the first and last flop of each chain.
if {$test_free} {
  set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
} else {
  set_false_path -hold -from [get_ports scan_in*]
}

# west, test inputs left free
# Scan enable changes only between shift and capture, so we time it from the
# clock edge to keep its buffer tree within one cycle. Test mode changes only
# between modes and stays untimed. With test mode free the ring node also
# runs on core_clk, where the shift mode bounds the ring ports by one core
# cycle with no hold check, so we give repair that same bound.
if {$test_free} {
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {ring_in* ring_node_id*}] -to [get_clocks core_clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports ring_out*]
  set_false_path -hold -from [get_ports {ring_in* ring_node_id*}] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_ports ring_out*]
}

# west, register ring
# The node number is tied by the parent. It gets the ring input budget, which
# any tie meets.
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in* ring_node_id*}]
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in* ring_node_id*}]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out*]
# In the layout setting the ring ports also carry shift mode's reference,
# core_clk without a delay, which the one-cycle bounds above then apply to.
# The ring budget of 2 ns belongs to ring_clk alone: a ring_clk port delay
# that meets a register on core_clk, or the reverse, is a pairing of the two
# settings of the clock mux that no mode has, so it is no path.
if {$test_free} {
  set_input_delay {*}$core_outside 0 -add_delay [get_ports {ring_in* ring_node_id*}]
  set_output_delay {*}$core_outside 0 -add_delay [get_ports ring_out*]
  set_false_path -from [get_clocks ring_clk] -through [get_ports {ring_in* ring_node_id*}] -to [get_clocks core_clk]
  set_false_path -from [get_clocks core_clk] -through [get_ports ring_out*] -to [get_clocks ring_clk]
}

# ring and core handshake
# Requests and acknowledges cross through two-flop synchronizers, and the data
# they guard are held for the whole four-phase handshake. We bound each
# crossing to one core cycle so that data settle before the synchronized
# request, and drop hold because the capturing side samples only held values.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# asynchronous resets
# Both resets assert asynchronously, at all four flops of rfc_reset_sync, and
# are released through it. We bound their paths, through the synchronizers'
# clear to the flops that they reset, to one cycle and take no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
