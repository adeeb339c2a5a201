include = "signoff/rfc.limits.toml"
design = "design.json"

[files]
synth = "build/rfc/synth.v"
def = "build/rfc/final.def"
gds = "build/rfc/final.gds"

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
from = ["ring_request"]
to = ["u_regs.u_sync_request.stage1"]
reason = "request of the four-phase ring handshake"

[[crossing]]
scheme = "qualified"
from = ["ring_write", "ring_address", "ring_write_data"]
gated_by = ["u_regs.u_sync_request.q"]
reason = "request fields, held while the request is high"

# core to ring, acknowledge and the response it holds
[[crossing]]
scheme = "synchroniser"
from = ["ring_acknowledge"]
to = ["u_ring_node.u_sync_acknowledge.stage1"]
reason = "acknowledge of the four-phase ring handshake"

[[crossing]]
scheme = "qualified"
from = ["ring_read_data", "ring_status"]
gated_by = ["u_ring_node.u_sync_acknowledge.q"]
reason = "response fields, held while the acknowledge is high"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous assertion, release through the reset synchronizers u_core_reset, u_ring_reset and u_core_reset_ring"
