# RFC block limits, 1066 MHz grade, from the specification
kind = "block"
kit = "asap7"
# a ceiling at twice the estimate of about 50,000 cells, because synthesis
# settings alone move the count by about half
cells = 100000

[limits]
ir_drop_pct = 3

# each SRAM counted active: 3 mW at 1.0 GHz, scaled with the clock
[power]
macro_mw.fakeram7_256x32 = 3.2
macro_mw.fakeram7_256x34 = 3.2
macro_mw.fakeregfile_64x64 = 3.2

# M8 and M9 carry power only
[routing]
top_layer = "M7"

# crossings and asynchronous inputs, one core_clk period
[timing]
max_delay_ns = 0.9375

# core clock, the CK of LPDDR5X-8533 (1066.7 MHz)
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register ring clock, asynchronous to core_clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# north, AXI4 manager; the neighbours' delays stay in ps at this grade
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# east, motion compensation
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

# south, reconstruction
[[timing.port]]
name = "recon_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# west, register ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

# scan chains
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# two rows a cycle to motion compensation on a stream of hits
[[goal]]
figure = "bench_fetch_rows_per_cycle"
min = 2.0

# one row pair a cycle into the compressor on a stream of tiles
[[goal]]
figure = "bench_compressor_pairs_per_cycle"
min = 1.0

# the outline of the 1.0 GHz grade, frozen at its RTL freeze: 225.234 x 151.470 um
[[goal]]
figure = "die_area_um2"
max = 34116.2
