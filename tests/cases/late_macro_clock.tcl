source flow/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set pin [[$block findInst u_merge.u_record0.u_macro] findITerm A_CLK]
set box [$pin getBBox]
set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]

# Three delay cells put this macro's clock behind its capture registers
for {set index 0} {$index < 3} {incr index} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_merge.u_record0.u_macro/A_CLK] \
    -location $location -buffer_name late_macro_clock$index -net_name late_macro_clock$index
}
write_db $::env(BAD_DB)
