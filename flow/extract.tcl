source [file join [file dirname [info script]] common.tcl]

# extraction drops the router's patches from the database, so it runs in a session that writes only the SPEF
read_db $build/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/route.spef
