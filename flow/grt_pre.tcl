# PRE_GLOBAL_ROUTE_TCL: capacity left to global routing by layer.
# The platform reserves 25% of every layer. In the first full pass M2 and M3
# carried the most global demand (41.5% and 38.3% of their resource against
# 3.1% to 32.2% on M4 to M7), and detailed routing spent the most effort
# where those wires meet the cells' M1 pins and the M2 rails. Reserving more
# of M2 and M3 moves long wires up and leaves the low layers to pin access.
# Set here and not at floorplan, so that placement sees the stock capacity.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35

# The tree is estimated on M5 during placement and the tree stage, so its
# nets are routed on M4 to M7, where the resistance is close to that figure.
set_routing_layers -signal M2-M7 -clock M4-M7
