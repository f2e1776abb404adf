# electrical repair before routing, with margins for what the placement estimate leaves out
# R8's read-port wires from the coefficient store's channels to the packer, 900 to 1,400 um long, each driven by
# one nand2_1 or nor2_1, were within the slew and capacitance limits on the placement estimate and broke them once
# routed: u_coef_store/channel0[27], 1,253 um between its pins, was estimated at 217 fF (0.173 fF/um, the
# platform's signal wire model) and extracted at 366 fF, 1.69 times as much; 327 slew and 147 capacitance pins
# missed at the slow corner, and the slow edges on these wires gave the worst setup paths (-2.371 ns). So the
# repair aims 40% inside the limits: a net whose estimate is within 60% of a limit stays within it when routed at
# 1.69 times. A first run (R10) also buffered every wire over 700 um: that put 1,772 buffers on 1,236 nets, most
# of them the coefficient store's broadcast nets along the bank row, and the buffers in the channels and at their
# mouths took the global route from 414 overflow (R8) to 2,558, 1,554 of it across the bank row and 915 at the
# channel mouths, where detailed routing then stopped at 22 shorts on Metal5 after 64 iterations
# With the design transition of 1.0 ns and the estimates at sign-off's scaling, a 40% slew margin put 3,394 buffers
# in at placement (run R31), 54,065 um2 more cell area than R29 at global route; the slew margin is therefore
# smaller than the capacitance margin, and repair at global route takes the rest on its more exact estimate
proc repair_electrical {} {
  repair_design -slew_margin $::env(PRE_ROUTE_SLEW_MARGIN) -cap_margin $::env(PRE_ROUTE_CAP_MARGIN)
}
