read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(ADDITIONAL_SLOW_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(B0_NETLIST)
link_design $::env(DESIGN_NAME)
write_verilog $::env(B0_FLAT)
