source flow/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
[[$block findInst u_merge.u_record1.u_macro] findITerm A_CLK] disconnect
write_db $::env(BAD_DB)
