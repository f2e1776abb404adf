source [file join [file dirname [info script]] common.tcl]

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

read_db $::env(VIEW_DB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty [sram_view $lib]
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# the chip's drivers time the inputs, so the timing model counts no driving cell of the block's own
set_drive 0 [all_inputs]

# the kit has one set of extraction rules, at nominal values; sign-off times the slow corner on their capacitance
# times 1.12 and the fast corner on 0.88 times it, so each corner's SPEF and timing model are scaled alike (release
# 1.0's views were not, and its slow model was the more optimistic by that much wire load)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
if {$scale != 1.0} {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
}
write_spef $views/xs_coder_$corner.spef
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/xs_coder.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $views/xs_coder.v
  file copy -force $::env(SDC_FILE) $views/xs_coder_func.sdc
  file copy -force $::env(SHIFT_SDC_FILE) $views/xs_coder_shift.sdc
}
write_timing_model -library_name xs_coder_$corner $views/xs_coder_$corner.lib
