# placement
export PORT_BUFFER = sg13g2_buf_4
export PLACE_DENSITY = 0.70
# the timing-driven passes of global placement stop in rebuffering (RSZ-2008) on this design
export GPL_TIMING_DRIVEN = 0
# the channel cells wired to a bank pin are held in front of it through the second global placement
# (0: they are only seeded there, and the second pass moves them)
export SEED_CHANNELS_FIRM ?= 1
export SPARE_PITCH_X = 73
export SPARE_PITCH_Y = 96
export THREADS ?= 4

# clock tree
export CTS_CLUSTER_SIZE = 7
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_16
export SRAM_CLOCK_LEAD = 0.5
export SRAM_CLOCK_REACH = 400
export HOLD_SLACK_MARGIN = 0.05
