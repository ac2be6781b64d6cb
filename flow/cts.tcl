source flow/setup.tcl
read_db $run_dir/4_place.odb
read_sdc constraints/hosta_sst.func.sdc
source $kit_dir/rc.tcl
source flow/fences.tcl
set block [ord::get_db_block]
set_dont_use {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# MACRO CLOCK PINS
# The eight macros leave the register tree and get a branch of their own
# after it is built, so that they can be clocked ahead of the registers that
# capture their read data. The tree builder would balance them with the
# registers.
set clock_net [$block findNet clk_core]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "CTS [llength $macro_pins] macro clock pins taken off clk_core"

# REGISTER TREE
# The Liberty fanout limit of 8 binds the tree as well, so leaf clusters hold
# at most 8 sinks. Clock nets keep the default rule, because repair after
# a tree with non-default rules stops on ODB-0445.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets

write_db $run_dir/5_1_tree.odb
