source flow/setup.tcl
read_db $run_dir/7_route.odb
set final_dir $run_dir/final
file mkdir $final_dir

# DATABASE, DEF AND NETLIST
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $final_dir/hosta_sst.odb
write_def $final_dir/hosta_sst.def
write_verilog $final_dir/hosta_sst.v
write_abstract_lef -bloat_occupied_layers $final_dir/hosta_sst.lef
file copy -force constraints/hosta_sst.func.sdc constraints/hosta_sst.shift.sdc $final_dir

# PARASITICS
# One nominal SPEF from the platform's extraction rules, read where they are
# installed. Sign-off extracts its own corners.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $final_dir/hosta_sst.spef

# GDS
exec $::env(PYTHON_EXE) flow/stream_gds.py $final_dir/hosta_sst.def $final_dir/hosta_sst.gds $kit_dir hosta_sst >@ stdout

# LAYOUT PICTURE
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $final_dir/layout.png
exec magick $final_dir/layout.png -colors 64 $final_dir/layout.png
