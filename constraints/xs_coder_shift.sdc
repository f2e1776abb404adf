# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode
# test_mode bypasses both reset synchronizers, while scan_en stays free so that shift and capture are both timed
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {cs_data* cs_last cs_valid}]

# design transition
# a tenth or so of the core period; Liberty's own limit for the standard cells is 2.5 ns
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# scan, chains 0 to 6 and the clock gates on clk
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# coefficient input and codestream at their function budgets
set_input_delay {*}$outside -max 3.3 [get_ports {coef_data* coef_band* coef_line* coef_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {coef_data* coef_band* coef_line* coef_valid}]
set_output_delay {*}$outside -max 3.3 [get_ports coef_ready]
set_output_delay {*}$outside -min 0.0 [get_ports coef_ready]
set_input_delay {*}$outside -max 4.2 [get_ports cs_ready]
set_input_delay {*}$outside -min 0.0 [get_ports cs_ready]
set_output_delay {*}$outside -max 4.2 [get_ports {cs_data* cs_last cs_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {cs_data* cs_last cs_valid}]

# scan, chain 7 on pclk
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
# the tester holds scan_en against each clock at that clock's registers, so its arrival against the other clock,
# whose tree is up to 1.5 ns earlier or later, has no hold check
set_false_path -hold -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# apb at its function budget
set_input_delay {*}$outside -max 9.0 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$outside -min 0.0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$outside -max 9.0 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports apb_* -filter "direction == output"]

# asynchronous resets
# rst_n and presetn assert at any time, and in shift they reach the registers through the bypass, so only a bound
# on the assertion path is kept and hold is not checked
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# no chain crosses clocks, and the function crossings keep the same bound as in function mode
# the bounds start at the launching registers, because scan_en has a delay against both clocks and a bound from
# pclk would take its pclk arrival at every clk register for a crossing
set_max_delay 8.0 -ignore_clock_latency -from [all_registers -clock clk -clock_pins] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [all_registers -clock pclk -clock_pins] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock clk -clock_pins] -to [get_clocks pclk]
set_false_path -hold -from [all_registers -clock pclk -clock_pins] -to [get_clocks clk]
