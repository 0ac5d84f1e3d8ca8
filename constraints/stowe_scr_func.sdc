# Stowe-SCR functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Hold scan off so the functional paths are timed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers, loads and design rules
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Receive ports
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.0 [get_ports {rx*_tvalid rx*_tdata*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {rx*_tvalid rx*_tdata*}]

# Transmit ports
set_output_delay {*}$core_outside -max 3.75 [get_ports {tx*_tvalid tx*_tdata*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {tx*_tvalid tx*_tdata*}]

# Pass-through bus
set_input_delay {*}$core_outside -max 3.4 [get_ports {pt_in_valid pt_in_data*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {pt_in_valid pt_in_data*}]
set_output_delay {*}$core_outside -max 3.4 [get_ports {pt_out_valid pt_out_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {pt_out_valid pt_out_data*}]

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 18.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 18.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# Scan ports
# Each scan_out is driven by a functional register, so it switches in this
# mode too. Scan ports are timed like the functional ports of their clock on
# the south edge: the transmit budget for core_clk, the ring budget for chain 7.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3.75 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.75 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$ring_outside -max 18.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
# Each reset pin only feeds its domain's two-flop synchronizer here, so it is
# bounded to one core period and its hold check is dropped.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring to core handshake
# The ring holds req_write, req_addr and req_wdata while req is high, and req
# reaches the core through a two-flop synchronizer, so these paths only need
# to settle within one core period and have no hold requirement. A ring reset
# lasts at least 5 core_clk edges, so it cannot change them while the core
# still uses them.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring handshake
# The core holds ack_code and ack_rdata while ack is high, and ack and
# core_ready are synchronized on the ring side, so one core period bounds
# these paths as well and hold is not checked. A core reset lasts at least
# 4 ring_clk edges, longer than the ring node takes to load them, so the
# core cannot reload them under the node's capture.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
