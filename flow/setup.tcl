set kit_dir $::env(KIT_DIR)
set run_dir $::env(RUN_DIR)
set_thread_count 8

read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit_dir/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}

# CORNERS
# Placement repairs setup at the slow corner alone. From the clock tree on,
# the fast corner is loaded too, so that hold is repaired where it binds.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) eq "slow fast"} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [lsort [glob $kit_dir/lib/$corner/*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [lsort [glob $kit_dir/lib/slow/*.lib]] {
    read_liberty $lib
  }
}
