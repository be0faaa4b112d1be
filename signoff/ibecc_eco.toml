name = "ibecc_eco"
include = ["signoff/ibecc_eco.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The database judged is the leakage-recovery ECO's (make eco), which starts
# from the flow's final database; -D eco= takes another ECO build.
[vars]
results = "build/flow/results/asap7/ibecc/base"
eco = "build/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$eco/ibecc_eco.odb"
gds = "$eco/ibecc_eco.gds"

# FROZEN BY THE ECO
# The ECO only swaps masters in place between Vt flavours of one footprint.
[frozen]
start = "$results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]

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

# PORT BUDGETS OF THE IMPLEMENTATION
# Scan ports have no budget in the specification. In func they take the
# budget of the interface whose edge they share; in shift every port is
# listed, and scan and reset pins get 4 ns of the 10 ns shift period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["sch_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["dfi_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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
scheme = "synchroniser"
from = ["resets.ack_request"]
reason = "toggle that asks the ring domain to acknowledge a core reset assertion, into a two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["resets.u_ack_ring_sync.q"]
reason = "the acknowledge toggle returned by the ring domain, into a two-flop synchronizer on clk; the core leaves reset only after it has come back"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the engine answers OKAY (0) or SLVERR (2) only (Interface, AXI slave, B and R responses); bit 0 would mark EXOKAY or DECERR, which it never returns"

[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "W beats are counted from AWLEN; the interface requires wlast on each burst's last beat (Interface, AXI slave, Bursts) and the engine does not check it"

# HOLD TARGET
# At least 6 ps of hold at FF in both modes, kept for the SoC's flat timing
# of the block, which has read hold inside a block 4 to 6 ps worse than the
# block alone (specification, Hold target). It tightens the locked limit.
[[goal]]
figure = "hold_slack_ns"
min = 0.006
