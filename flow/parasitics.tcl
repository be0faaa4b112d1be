source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. M5 has about 19 ohm/um.
# The routed closure pass put the tree's upper nets mostly on M4 and M5 and
# its leaf nets on M2 and M3, so the estimate is optimistic for the leaves;
# the hold margin after global routing covers that change (specification,
# Clocks, Hold margins).
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis (PSM-0021). Values are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
