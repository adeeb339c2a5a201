include = "signoff/rfc.limits.toml"
design = "design.json"

# the placed layout is checked with -D layout=3_place.def (make placed-check)
[vars]
build = "build/rfc"
layout = "final.def"

[files]
synth = "$build/synth.v"
def = "$build/$layout"
gds = "$build/final.gds"

# pins of release 1.0
[frozen]
start = "$build/2_floorplan.def"
keep = ["pins", "pin_order", "outline"]
reason = "the floorplan places every signal pin from the table of release 1.0's pins (flow/pin_positions.tcl), so that a parent routed to an earlier release keeps its routing; no later step may move a pin or change the outline"

# power on the sign-off workload, release 1.3
# Each SRAM port is clocked only in the cycles that it is enabled, which
# removes about 62 of the 69.9 mW of macro clock-pin energy of release 1.2
# (163.5 mW). The macros' leakage (3.1 mW) and the 72 mW that sign-off adds
# as the specification's 3 mW for each SRAM stay, so about 102 mW is
# expected and 110 mW leaves room for the gates and a changed tree.
[[goal]]
figure = "power_mw"
max = 110.0

[[mode]]
name = "func"
sdc = ["constraints/rfc_func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/rfc_shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# west, node number tied by the parent, held to the ring input budget
[[timing.port]]
name = "ring_node_id*"
modes = ["func"]
input_ns = [0.0, 2.0]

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
from = ["u_ring_node.request_q"]
to = ["u_regs.u_sync_request.stage1"]
gated_by = ["u_ring_reset.release_stage", "u_ring_reset.align_stage"]
reason = "request of the four-phase ring handshake, held low by the ring reset synchronizer's port enable until the node's reset has been clocked through"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.align_stage[1]", "u_ring_reset.release_stage[1]"]
to = ["u_regs.u_sync_request.stage1"]
reason = "port enable of the ring reset synchronizer, ANDed with the ring request ahead of the core's request synchronizer; it falls at once with ring_rst_n and rises only after the node's reset has been clocked through, while the request register is low"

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
reason = "asynchronous assertion, release through the reset synchronizers u_core_reset, u_ring_reset and u_core_reset_ring; the ring node reads the core reset as data, so u_core_reset_ring clocks the assertion through its second pair as well, and the node answers one ring_clk edge after the synchronized acknowledge falls (tests/ring_core_reset)"

# inputs that the block does not read
[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "axi_bresp[0]", "axi_rlast"]
reason = "the block makes no exclusive accesses, so bit 1 of a response alone tells an error; it counts the beats of its own read bursts instead of reading RLAST (RFC block interface, AXI transfers)"
