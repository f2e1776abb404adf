kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# core and apb clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# scan shift on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# coefficient input from the transform block
[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 20

# codestream to the packetizer
[[timing.port]]
name = "cs_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# turnaround, search and input stall: the worst precinct of every bench run
[[goal]]
figure = "bench_max_turnaround_cycles"
max = 3500

[[goal]]
figure = "bench_max_search_cycles"
max = 1440

[[goal]]
figure = "bench_max_input_stall_cycles"
max = 0

# outline, fixed at RTL freeze: the seven-lane die, 2,200.32 x 1,701.00 um, a rectangle of 1.3 to 1
[[goal]]
figure = "die_area_um2"
min = 3705000
max = 3742800

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.28
max = 1.32
