read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# bank 0's first scan input cut off its segment of top flops
set pin [[$block findInst u_bank0] findITerm "test_scan_in\[0\]"]
$pin disconnect
$pin connect [odb::dbNet_create $block damaged_scan_in]

write_db $::env(LAYOUT_DAMAGED)
