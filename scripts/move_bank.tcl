read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bank 4 moves west until channel 0 is 20 um narrower than the least width that routes
set bank [$block findInst {u_coef_store/g_bank\[4\].u_sram/u_macro}]
set west_edge [[[$block findInst {u_coef_store/g_bank\[0\].u_sram/u_macro}] getBBox] xMax]
$bank setPlacementStatus PLACED
set location [$bank getLocation]
$bank setLocation [expr {$west_edge + round(($::env(CHANNEL_MIN) - 20) * $dbu)}] [lindex $location 1]
write_db $::env(CHECK_DB)
