# PRE_GLOBAL_ROUTE_TCL: capacity left to global routing by layer.
# The platform reserves 25% of every layer. In the first full pass M2 and M3
# carried the most global demand (41.5% and 38.3% of their resource against
# 3.1% to 32.2% on M4 to M7), and detailed routing spent the most effort
# where those wires meet the cells' M1 pins and the M2 rails. Reserving more
# of M2 and M3 moves long wires up and leaves the low layers to pin access.
# Set here and not at floorplan, so that placement sees the stock capacity.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35

# The corridor between the macro row and the notch's inner corner carries
# every wire between the west rectangle and the east end of the south band.
# In the closure pass it overflowed by 139 units in the stock 25% reserve
# of M4 to M7 (44 of them on M4), which global routing could not remove. The
# upper layers carry a quarter of the demand or less, so their reserve is
# cut to 10%.
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# Clock nets route on the signal layers. The tree's root nets carry the
# tool's double-spacing rule, which the router could not hold in that
# corridor either: it dropped the rule one net at a time and ran 30 extra
# iterations after each. The rule is taken off every net before routing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
