# CLOCKS
# The tester drives both shift clocks from one source, so they are timed together and
# the chains' passage from ring_clk to core_clk registers (through lockup latches) is
# checked for setup and hold.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their own arcs get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

# MODE
# Scan shift: every flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the resets straight from their pins, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset released while it shifts.
set_case_analysis 1 [get_ports core_rst_n]
# The tester holds the ring reset released while it shifts.
set_case_analysis 1 [get_ports ring_rst_n]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# CORE_CLK: SCAN PORTS
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_edge -max 3000 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# CORE_CLK: RE STREAM, CCE LINK AND CORE RESET
set core_inputs [get_ports {re_tdata[*] re_tvalid re_tlast re_tuser[*] cce_ready core_rst_n}]
set core_outputs [get_ports {re_tready cce_data[*] cce_tag[*] cce_last cce_valid}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# RING_CLK: REGISTER RING AND RING RESET
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_rst_n}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_edge -max 3000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 3000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# CROSSINGS
# While scan_en is high no flop takes its D pin, and in capture the tester pulses
# core_clk and ring_clk in separate cycles (integration notes, scan protocol), so
# functional data between the clocks has no hold check in this mode. The chains'
# passage into core_clk through the lockup latches ends on SI pins and stays timed.
set core_data_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "lib_pin_name == D"]
set ring_data_pins [get_pins -of_objects [all_registers -clock ring_clk -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks ring_clk] -to $core_data_pins \
  -comment "functional data between the clocks, never captured in one tester cycle"
set_false_path -hold -from [get_clocks core_clk] -to $ring_data_pins \
  -comment "functional data between the clocks, never captured in one tester cycle"
