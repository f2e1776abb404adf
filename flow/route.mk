# routing
# global-route capacity held back per layer for what the router's model leaves out: Metal2 gives most of its
# tracks to the cells' pin access and the rails' vias, Metal3 to the pins' landing and the via stacks of the
# Metal5 straps, Metal4 and Metal5 only to the strap vias (trial K read 3,668 overflow at 0.1, 0.1 and 0.05,
# and the detailed router of run R2 then met 275,326 violations; at these values K reads 37,887)
export ADJUST_METAL2 = 0.65
export ADJUST_METAL3 = 0.5
export ADJUST_UPPER = 0.15
# Metal5 over the banks (flow/common.tcl)
export ADJUST_METAL5_BANKS = 0.5
export CONGESTION_ITERATIONS = 10
# repair at global route, whose estimate sign-off's extraction follows once each corner's RC is scaled alike
# (flow/common.tcl). With overflow left the incremental route that follows it did not end in over an hour in
# trials T2 to T4, and in R9 (414 overflow) it ended after 27 minutes in the legalizer (DPL-0036); with Metal5
# open over the banks the overflow is small
export GLOBAL_ROUTE_REPAIR ?= 1
export GLOBAL_ROUTE_MARGIN ?= 15
# the whole design is routed again after the repair, which moved the worst slack by 0.12 to 0.19 ns in the first
# trial on R29's tree (+0.056 repaired, -0.065 and -0.125 after the next two routes)
export GLOBAL_ROUTE_SETUP_MARGIN ?= 0.2
export ANTENNA_REPAIR ?= 1
# 0 routes to the end; a trial sets a number of iterations
export DETAIL_ROUTE_END_ITER ?= 0
export ECO_REPAIR = 1
# the ECO's rounds and margin are set in flow/eco.mk, an input of the ECO stage alone
# rounds of antenna repair and reroute after the ECO, until check_antennas finds no net over the rule
export ANTENNA_ROUNDS ?= 3
# decap cells break the kit's rule M1.b, so the fill is plain
export override FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# stream
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(BANK_MACRO).gds $(PLATFORM_DIR)/gds/$(TABLE_MACRO).gds
