source [file join [file dirname [info script]] common.tcl]

# extraction drops the router's patches from the database, so it runs in a session that writes only the SPEF
# an ECO round after the first extracts the last round's result (ECO_ROUND, see flow/eco.tcl)
# and the shift session of a round extracts that round's func result
set eco_input [expr {[info exists ::env(ECO_ROUND)] && ($::env(ECO_ROUND) > 1 || $::env(ECO_MODE) eq "shift")}]
read_db [expr {$eco_input ? "$build/eco.odb" : "$build/route.odb"}]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/route.spef
# sign-off times the slow corner on the extracted capacitance times 1.12 and the fast corner on 0.88 times it
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/route_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/route_fast.spef
