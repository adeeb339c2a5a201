include = "signoff/rfc.limits.toml"
design = "eco/design.json"

# ECO 2 on the routed layout of release 1.3, made by eco/eco.mk
[files]
synth = "build/eco2/synth.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# The change is made in metal alone on the spare cells of release 1.3, so
# every cell keeps its place and size, fill and taps too, the tree keeps its
# cells and sinks (the spare flop was already a sink), and the pins and
# outline stay. M8, M9, V7 and V8 carry only the power grid, which the change
# leaves as it is.
[frozen]
start = "build/rfc/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change on wafers held before the metal layers: base layers, clock tree, pins and outline of release 1.3, and the power-only layers above M7"

# power on the sign-off workload, release 1.3's goal
# The change adds 17 gates and a flop that switch only on register accesses.
[[goal]]
figure = "power_mw"
max = 110.0

# no cell is added, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets whose pins change, estimated from the netlist of the change before
# the layout was edited: 18 new nets on the spares' outputs, the 8 decodes
# that each lose a load pin, 12 existing nets that the spares now read (idle,
# the write term, the upper-address AND, two address bits, the reset, the
# STATUS decode and its complement, access_data[3], the read value of bit 3,
# the scan net and the scan enable), and up to 12 tie nets of the six groups
# used: 50 in all, and the goal is twice that (runs/eco2.rst).
[[goal]]
figure = "nets_rerouted"
max = 100

[[mode]]
name = "func"
sdc = ["constraints/rfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfc_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x34"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into eight chains after the first global placement; the RTL ties scan_out low and leaves scan_in unread"

# ring to core, four-phase request and the fields it holds
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_request"]
to = ["u_regs.u_sync_request.stage1"]
reason = "request of the four-phase ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_write", "u_ring_node.ring_address", "u_ring_node.ring_write_data"]
to = ["u_regs.access_write", "u_regs.access_address", "u_regs.access_data"]
gated_by = ["u_regs.u_sync_request.q"]
reason = "request fields, held while the request is high and taken once the synchronized request rises"

# core to ring, acknowledge and the response it holds
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ring_acknowledge"]
to = ["u_ring_node.u_sync_acknowledge.stage1"]
reason = "acknowledge of the four-phase ring handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ring_read_data", "u_regs.ring_status"]
to = ["u_ring_node.response_data", "u_ring_node.response_status"]
gated_by = ["u_ring_node.u_sync_acknowledge.q"]
reason = "response fields, held while the acknowledge is high and taken once the synchronized acknowledge rises"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous assertion, release through the reset synchronizers u_core_reset, u_ring_reset and u_core_reset_ring"

# inputs that the block does not read
[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "axi_bresp[0]", "axi_rlast"]
reason = "the block makes no exclusive accesses, so bit 1 of a response alone tells an error; it counts the beats of its own read bursts instead of reading RLAST (RFC block interface, AXI transfers)"
