source flow/setup.tcl
read_db $::env(CHECK_DB)
source $kit_dir/rc.tcl
estimate_parasitics -placement -spef_file $::env(BAD_SPEF)

# A buffer added after the SPEF was written leaves two nets without parasitics
set block [ord::get_db_block]
lassign [[$block findInst clk_core_macro_root] getLocation] x y
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins clk_core_macro_root/A] \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name stale_spef_buffer -net_name stale_spef_net
write_db $::env(BAD_DB)
