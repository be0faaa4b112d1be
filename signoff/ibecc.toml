include = "signoff/ibecc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ibecc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ibecc/base/6_final.odb"
gds = "build/flow/results/asap7/ibecc/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement; scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins into their reset synchronizers, one per pin and domain, asynchronous assertion and two-flop release"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the resets follow the pins in test"

[[crossing]]
scheme = "synchroniser"
from = ["ring.u_node.request"]
reason = "request of the four-phase register handshake into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["ring.u_core.acknowledge"]
reason = "acknowledge of the four-phase register handshake into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["ring.u_node.request_write", "ring.u_node.held_address", "ring.u_node.request_data"]
gated_by = ["ring.u_core.u_request_sync.q"]
reason = "request fields held in ring flops from take-off until the response; the core uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["ring.u_core.read_data"]
gated_by = ["ring.u_node.u_acknowledge_sync.q"]
reason = "read data loaded with the acknowledge and held while it is high; the ring captures it only on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "node number strap, constant in operation, registered in the ring node"
