# placement
export PORT_BUFFER = sg13g2_buf_4
export PLACE_DENSITY = 0.70
# the timing-driven passes of global placement stop in rebuffering (RSZ-2008) on this design
export GPL_TIMING_DRIVEN = 0
# the channel cells wired to a bank pin are held in front of it through the second global placement
# (0: they are only seeded there, and the second pass moves them)
export SEED_CHANNELS_FIRM ?= 1
# count-store cells that global placement leaves in a middle region are set down beside it (1) or join it (0);
# set down, they were legalized up to 1.2 mm away and piled up beside the count tables (fourth-pass trial T1);
# 2 moves those south of the stack into the strips west and east of it and closes the corridor under it
export COUNT_STORE_OUT ?= 0
export SPARE_PITCH_X = 73
export SPARE_PITCH_Y = 96
export SPARES_IN_REGIONS ?= 0
# a spare flop keeps its clock pin tied where a logic flop of its domain lies this near after global placement (um)
export SPARE_LOGIC_REACH = 50
export THREADS ?= 4

# clock tree
export CTS_CLUSTER_SIZE = 7
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_16
export SRAM_CLOCK_LEAD = 1.0
export SRAM_CLOCK_LEAD_MAX = 1.6
export SRAM_HOLD_MARGIN = 0.1
export SRAM_BRANCH_BUFFER = sg13g2_buf_8
export SRAM_BRANCH_DELAY = 0.2
export HOLD_SLACK_MARGIN = 0.05
export SHIFT_HOLD_CELL = sg13g2_dlygate4sd1_1
# SRAM inputs at least this far from their drivers (um) get a buffer beside the pin
export SRAM_DRIVER_DISTANCE = 150
export SRAM_DRIVER_CELL = sg13g2_buf_2
# electrical repair margins before routing, in percent of each limit (flow/electrical.tcl)
export PRE_ROUTE_SLEW_MARGIN ?= 20
export PRE_ROUTE_CAP_MARGIN ?= 40
