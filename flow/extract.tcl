source flow/setup.tcl
read_db $::env(EXTRACT_DB)

# EXTRACTION
# In a session of its own, because extraction rewrites the wires that it
# reads into an order that the router's reader then misreads (DRT-1010).
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
