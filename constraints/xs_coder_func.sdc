# clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# function mode
# scan stays off in function, so the chains and the reset bypass are not timed here
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {cs_data* cs_last cs_valid}]

# design transition
# a tenth or so of the core period; Liberty's own limit for the standard cells is 2.5 ns
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# coefficient input from the transform block
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.3 [get_ports {coef_data* coef_band* coef_line* coef_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {coef_data* coef_band* coef_line* coef_valid}]
set_output_delay {*}$outside -max 3.3 [get_ports coef_ready]
set_output_delay {*}$outside -min 0.0 [get_ports coef_ready]

# codestream to the packetizer
set_input_delay {*}$outside -max 4.2 [get_ports cs_ready]
set_input_delay {*}$outside -min 0.0 [get_ports cs_ready]
set_output_delay {*}$outside -max 4.2 [get_ports {cs_data* cs_last cs_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {cs_data* cs_last cs_valid}]

# scan data, idle in function
# the ports keep the core budget so that no endpoint is left unconstrained
set_input_delay {*}$outside -max 3.3 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 3.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# apb
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 9.0 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$outside -min 0.0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$outside -max 9.0 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports apb_* -filter "direction == output"]

# chain 7 holds the pclk domain
set_input_delay {*}$outside -max 3.3 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 3.3 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# asynchronous resets
# rst_n and presetn assert at any time and release through their own synchronizers, so only a bound on the
# assertion path is kept and hold is not checked
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# the configuration and status handshakes hold their data from request to acknowledge, so each crossing needs a
# bound under one core period and no hold check
# the bounds start at the launching registers, so that an input timed against one clock is not taken for a
# crossing into the other
set_max_delay 8.0 -ignore_clock_latency -from [all_registers -clock clk -clock_pins] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [all_registers -clock pclk -clock_pins] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock clk -clock_pins] -to [get_clocks pclk]
set_false_path -hold -from [all_registers -clock pclk -clock_pins] -to [get_clocks clk]
