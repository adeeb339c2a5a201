# RFC scan shift mode (times in ps, loads in fF)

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
create_clock -name core_clk -period 10000 [get_ports core_clk]
# The tester that drives the functional ports while the chains shift, as a
# virtual clock. Their bounds below name this clock instead of the ports,
# because sign-off traces every input that an exception names on its own, and
# for the 638 functional inputs that made this mode's audit the longest step
# of the early run in CI.
create_clock -name tester_clk -period 10000
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs
# Shift holds scan enable and test mode high, which also selects core_clk for
# the ring node and holds both reset synchronizers inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# west, scan chains
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_input_delay {*}$core_outside -max 5000 [get_ports scan_in*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
set_output_delay {*}$core_outside -max 5000 [get_ports scan_out*]

# functional ports
# The tester holds the functional inputs and ignores the outputs while the
# chains shift, so these ports have no budget in this mode. They get
# tester_clk, so that the registers behind them stay timed, and we bound their
# paths like asynchronous ports with no hold check. Only these ports are on
# tester_clk, so the bounds reach exactly their paths. The virtual clock has
# no latency, so the inputs start at the 350 ps insertion delay limit, which
# keeps their bound no looser than from core_clk's arrival at a register.
set functional_inputs [get_ports -filter "direction == input" {axi_* fetch_* recon_* ring_in* ring_node_id*}]
set functional_outputs [get_ports -filter "direction == output" {axi_* fetch_* recon_* ring_out*}]
set_input_delay -clock tester_clk 350 $functional_inputs
set_output_delay -clock tester_clk 0 $functional_outputs
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tester_clk]
set_max_delay $core_period -ignore_clock_latency -to [get_clocks tester_clk]
set_false_path -hold -from [get_clocks tester_clk]
set_false_path -hold -to [get_clocks tester_clk]

# asynchronous resets
# Both resets assert asynchronously, at all four flops of rfc_reset_sync, and
# are released through it. We bound their paths, through the synchronizers'
# clear to the flops that they reset, to one cycle and take no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
