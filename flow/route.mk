# routing
export ADJUST_METAL2 = 0.1
export ADJUST_METAL3 = 0.1
export ADJUST_UPPER = 0.05
export CONGESTION_ITERATIONS = 5
export DROUTE_END_ITER = 1
export GLOBAL_ROUTE_REPAIR = 0
export ANTENNA_REPAIR = 0
export ECO_REPAIR = 0
# decap cells break the kit's rule M1.b, so the fill is plain
export override FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# stream
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(BANK_MACRO).gds $(PLATFORM_DIR)/gds/$(TABLE_MACRO).gds
