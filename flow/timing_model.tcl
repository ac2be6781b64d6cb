# Run once for each corner, so that each Liberty view holds only its own
# corner's delays.
set kit_dir $::env(KIT_DIR)
set run_dir $::env(RUN_DIR)
set corner $::env(MODEL_CORNER)
set_thread_count 4
foreach lef [list $kit_dir/lef/sg13g2_tech.lef $kit_dir/lef/sg13g2_stdcell.lef {*}[lsort [glob $kit_dir/lef/RM_IHPSG13_*.lef]]] {
  read_lef $lef
}
foreach lib [lsort [glob $kit_dir/lib/$corner/*.lib]] {
  read_liberty $lib
}
read_db $run_dir/final/hosta_sst.odb

# PARASITICS
# The typical corner takes the nominal extraction.
set spef $run_dir/final/hosta_sst_$corner.spef
if {$corner eq "typ"} {
  set spef $run_dir/final/hosta_sst.spef
}
read_spef $spef

# MODEL
read_sdc constraints/hosta_sst.model.sdc
write_timing_model -library_name hosta_sst_$corner -cell_name hosta_sst $run_dir/final/hosta_sst_$corner.lib
