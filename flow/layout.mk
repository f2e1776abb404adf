# placement
export PORT_BUFFER = sg13g2_buf_4
export PLACE_DENSITY = 0.70
# the timing-driven passes of global placement stop in rebuffering (RSZ-2008) on this design
export GPL_TIMING_DRIVEN = 0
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

# routing
export ADJUST_METAL2 = 0.3
export ADJUST_METAL3 = 0.25
export ADJUST_UPPER = 0.1
export CONGESTION_ITERATIONS = 5
export DROUTE_END_ITER = 1
export GLOBAL_ROUTE_REPAIR = 0
export ANTENNA_REPAIR = 0
# decap cells break the kit's rule M1.b, so the fill is plain
export override FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# stream
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(BANK_MACRO).gds $(PLATFORM_DIR)/gds/$(TABLE_MACRO).gds
