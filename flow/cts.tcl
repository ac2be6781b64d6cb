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

source flow/clock_gates.tcl
clone_clock_gates
legalize_new_cells
global_connect

# REGISTER TREE
# The Liberty fanout limit of 8 binds the tree as well, so leaf clusters hold
# at most 8 sinks. The tree is built on the two root nets only: the clock
# gate clones drive their registers directly, and are clustered with the
# registers as sinks of the one tree. Without the list the builder put
# three buffers behind each of the 408 gates. Clock nets keep the default rule, because repair after
# a tree with non-default rules stops on ODB-0445.
# The builder places its branch points without regard to the macros. With
# its obstruction-aware mode, on R22's placement, the branch points that fell
# on seam bank 0's macros were moved to the macros' north edge, and one
# level-6 buffer at (243, 506) um drove leaf buffers 520 to 740 um east of
# it: 0.44 ns of wire delay into the leaf, and the latest sinks of the tree.
# Without it the branch points are legalized off the macros beside their
# sinks (up to 113 um of displacement): latest sink 1.859 ns where it was
# 2.113 ns with the roots moved as below, register skew 0.353 ns where it
# was 0.617 ns after the tree stage's repair (placement estimates).
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_buffer sg13g2_buf_4 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -apply_ndr none -no_obstruction_aware -repair_clock_nets -clk_nets {clk_core clk_cfg}

# ROOTS AT THE CLOCK PINS
# The builder puts each tree's root buffer at the centre of its sinks, so
# the sg13g2_buf_2 that stands for the chip's driver at the clock pin drove
# the wire from the north edge to the centre of the die: on R22's tree
# 0.128 pF, 0.347 ns and 0.414 ns of slew at the pin for clk_core, whose
# roots stood 310 and 520 um from it. Each root buffer is moved under its
# clock pin, inside the core, so the buf_16 drives that wire: the latest
# clk_core sink came 0.18 ns earlier on R22's placement (2.296 to 2.113 ns).
foreach port {clk_core clk_cfg} {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu 12.0]}]
  set step 0
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    puts "CTS root [$inst getName] of $port moved from ([ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]) to the pin"
    $inst setLocation [expr {$x + $step * [ord::microns_to_dbu 12.0]}] $y
    $inst setPlacementStatus PLACED
    incr step
  }
}

# FANOUT OF TREE BUFFERS
# The builder left the root of the small clk_cfg tree with 16 loads in R08.
# A tree net with more than 8 loads gets one buf_8 for each group of up to 8,
# grouped from west to east, so every load behind it gains the same stage.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] $iterm}]]
  set groups [expr {([llength $sorted] + 7) / 8}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set pins [lmap member $members {set iterm [lindex $member 1]; sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex [[lindex $member 1] getAvgXY] 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex [[lindex $member 1] getAvgXY] 2}]] / [llength $members]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name [$net getName]_split$group -net_name [$net getName]_split${group}_net
  }
  puts "CTS [$net getName]: [llength $loads] loads split over $groups buffers"
}
adopt_new_cells seam
legalize_new_cells

write_db $run_dir/5_1_tree.odb
