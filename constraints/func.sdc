# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
# Timing views are written without the driver, which the model would count
# into every arc.
if {![info exists ::env(IBECC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# MODE
# Functional mode: reset synchronizers are not bypassed and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# AXI
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 480 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 480 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# SCHEDULER
set sch_inputs [get_ports -filter "direction == input" sch_*]
set sch_outputs [get_ports -filter "direction == output" sch_*]
set_input_delay {*}$core -max 355 $sch_inputs
set_input_delay {*}$core -min 0 $sch_inputs
set_output_delay {*}$core -max 355 $sch_outputs
set_output_delay {*}$core -min 0 $sch_outputs

# DFI
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$core -max 400 $dfi_inputs
set_input_delay {*}$core -min 0 $dfi_inputs
set_output_delay {*}$core -max 400 $dfi_outputs
set_output_delay {*}$core -min 0 $dfi_outputs

# REGISTER RING
# ring_node_id is a strap, static in operation. It is timed as a ring input so
# that the node number register has a constrained path.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN
# Chains 0 to 13 shift on clk and chains 14 and 15 on ring_clk. Their ports sit
# beside the AXI pins and get the same budget as the AXI.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set scan_ring_inputs [get_ports {scan_in[14] scan_in[15]}]
set scan_ring_outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 480 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 480 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$ring -max 2500 $scan_ring_inputs
set_input_delay {*}$ring -min 0 $scan_ring_inputs
set_output_delay {*}$ring -max 2500 $scan_ring_outputs
set_output_delay {*}$ring -min 0 $scan_ring_outputs

# RESETS
# rst_n asserts asynchronously and is released through its reset synchronizer.
# Its arrival at the synchronizer flops is bounded to one core period, and the
# removal check is left to the synchronizer, which retimes the release.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# Removal of the asynchronous rst_n is retimed by its synchronizer (see above).
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n works the same way on the ring clock, so it is bounded to one ring period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Removal of the asynchronous ring_rst_n is retimed by its synchronizer.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# Core to ring: every crossing is a synchronized request with data held until
# it is acknowledged. The data path is bounded to one core period so that it
# settles long before the two-flop synchronizer releases the request.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The held data of a core to ring crossing cannot race its own capture edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core: the same handshake in the other direction, and the ring's view
# of the core reset into its own synchronizer, bounded to one core period.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The held data of a ring to core crossing cannot race its own capture edge.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
