# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]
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
# Functional mode holds every scan flop on its data input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes the resets through their synchronizers, not the test bypass.
set_case_analysis 0 [get_ports test_mode]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# CORE_CLK: RE STREAM
set re_inputs [get_ports {re_tdata[*] re_tvalid re_tlast re_tuser[*]}]
set_input_delay {*}$core_edge -max 380 $re_inputs
set_input_delay {*}$core_edge -min 0 $re_inputs
set_output_delay {*}$core_edge -max 380 [get_ports re_tready]
set_output_delay {*}$core_edge -min 0 [get_ports re_tready]

# CORE_CLK: CCE LINK
set cce_outputs [get_ports {cce_data[*] cce_tag[*] cce_last cce_valid}]
set_input_delay {*}$core_edge -max 420 [get_ports cce_ready]
set_input_delay {*}$core_edge -min 0 [get_ports cce_ready]
set_output_delay {*}$core_edge -max 420 $cce_outputs
set_output_delay {*}$core_edge -min 0 $cce_outputs

# CORE_CLK: SCAN PORTS
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$core_edge -max 380 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# RING_CLK: REGISTER RING
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_edge -max 5000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# RESETS
set resets [get_ports {core_rst_n ring_rst_n}]
# Both resets assert asynchronously and are released through synchronizers, so the
# pins are bounded to one core period.
set_max_delay 833 -ignore_clock_latency -from $resets
# The reset pins are asynchronous, so they have no hold check.
set_false_path -hold -from $resets

# CROSSINGS
# core_clk and ring_clk are asynchronous, and every crossing passes a synchronizer or
# is held while a synchronized request is high, so each is bounded to one core period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Crossings from ring_clk into core_clk are bounded alike.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Status data held while its request is high needs no hold check into ring_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] \
  -comment "asynchronous crossing, held data and synchronizers only"

# Snapshot data held while its request is high needs no hold check into core_clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] \
  -comment "asynchronous crossing, held data and synchronizers only"
