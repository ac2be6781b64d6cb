source flow/setup.tcl
# The last ECO round's database (Makefile, ECO_ROUNDS).
set eco_last [expr {[info exists ::env(ECO_LAST)] ? $::env(ECO_LAST) : "7_eco2"}]
if {$eco_last ni {7_route 7_eco 7_eco2}} {
  error "ECO_LAST $eco_last: the layouts are 7_route, 7_eco and 7_eco2"
}
read_db $run_dir/$eco_last.odb
set final_dir $run_dir/final
file mkdir $final_dir

# DATABASE, DEF AND NETLISTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $final_dir/hosta_sst.odb
write_def $final_dir/hosta_sst.def
write_verilog $final_dir/hosta_sst.v
write_verilog -include_pwr_gnd $final_dir/hosta_sst.pg.v
file copy -force constraints/hosta_sst.func.sdc constraints/hosta_sst.shift.sdc $final_dir

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $final_dir/hosta_sst.lef
exec $::env(PYTHON_EXE) flow/check_lef.py $final_dir/hosta_sst.lef $final_dir/hosta_sst.def >@ stdout

# PARASITICS
# One extraction with the kit's rules, as sign-off extracts. The nominal SPEF
# serves the typical corner. The slow and fast SPEFs scale every capacitance
# by the spread of the kit's other rule sets (+12% and -12%), and keep the
# resistance.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/hosta_sst.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $final_dir/hosta_sst_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $final_dir/hosta_sst_fast.spef

# GDS
exec $::env(PYTHON_EXE) flow/stream_gds.py $final_dir/hosta_sst.def $final_dir/hosta_sst.gds $kit_dir hosta_sst >@ stdout

# LAYOUT PICTURE
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $final_dir/layout.png
exec magick $final_dir/layout.png -colors 64 $final_dir/layout.png
