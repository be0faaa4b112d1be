name = "ibecc_route_eco"
include = ["signoff/ibecc.limits.toml", "signoff/power_sources.toml", "$results/route_eco/frozen_except.toml"]
design = "design.json"
patience = 4

# What the routed ECO of the final stage changed, against the database it
# started from (flow/eco.tcl writes it). Run with --only frozen; the ECO
# writes its new cells and the nets it routed again to the included list.
[vars]
results = "build/flow/results/asap7/ibecc/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[frozen]
start = "$results/route_eco/start.odb"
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
