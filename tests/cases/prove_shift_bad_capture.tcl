read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# a buffer hung on one capture input beside its capture flop
set net [[$block findBTerm {cap_xq_data[7]}] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] bad_capture_load]
[$buffer findITerm A] connect $net

write_db $::env(BAD_DB)
