# Stowe-SCR scan shift mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Shift with the clock gates open and the reset pins passed straight through
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers, loads and design rules
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Core clock ports and its seven chains
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {rx*_tvalid rx*_tdata* pt_in_valid pt_in_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {tx*_tvalid tx*_tdata* pt_out_valid pt_out_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ring clock ports and its chain
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[7]}]
set_input_delay {*}$ring_outside -max 10.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 10.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Asynchronous resets
# In scan mode each reset pin drives its whole domain's reset network
# directly, so it is bounded like a shifted port and its hold check is dropped.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring to core handshake
# The functional handshake paths stay in the netlist during shift. The ring
# holds the request fields while req is high and req is synchronized, so they
# keep the functional bound and have no hold requirement.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring handshake
# The core holds the acknowledge fields while ack is high and ack and
# core_ready are synchronized on the ring side, so the same bound applies.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
