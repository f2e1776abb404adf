source [file join [file dirname [info script]] common.tcl]

# the global route's guides, for the ECO's incremental global route on the routed database
read_db $build/global_route.odb
write_guides $build/global_route.guide
