source flow/setup.tcl
read_db $run_dir/5_1_tree.odb
source $kit_dir/rc.tcl
source flow/fences.tcl
set block [ord::get_db_block]
set clock_net [$block findNet clk_core]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] eq "NULL"} {
      lappend macro_pins $iterm
    }
  }
}
set_dont_use {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# MACRO BRANCH
# One root buffer under the clock pin at the centre of the north edge feeds
# a buffer for each macro pair, placed between the pair's clock pins in its
# channel.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_cell {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set port_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set port_box [$port_pin getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - [ord::microns_to_dbu 10.0]}]

set buf16 [[ord::get_db] findMaster sg13g2_buf_16]
set buf8 [[ord::get_db] findMaster sg13g2_buf_8]
set root [odb::dbInst_create $block $buf16 clk_core_macro_root]
set trunk [odb::dbNet_create $block clk_core_macro]
$trunk setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $trunk
place_cell $root $root_x $root_y

set pairs {
  south_west {u_seam_buffer.u_bank0_low.u_macro u_seam_buffer.u_bank0_high.u_macro}
  north_west {u_seam_buffer.u_bank1_low.u_macro u_seam_buffer.u_bank1_high.u_macro}
  north_east {u_equiv.u_table0.u_macro u_equiv.u_table1.u_macro}
  south_east {u_merge.u_record0.u_macro u_merge.u_record1.u_macro}
}
foreach {pair macros} $pairs {
  set buffer [odb::dbInst_create $block $buf8 clk_core_macro_${pair}_driver]
  set leaf [odb::dbNet_create $block clk_core_macro_$pair]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm X] connect $leaf
  set xs {}
  set ys {}
  foreach iterm $macro_pins {
    if {[[$iterm getInst] getName] in $macros} {
      $iterm connect $leaf
      lassign [pin_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  place_cell $buffer $x $y
  set pair_buffer($pair) $buffer
  puts "CTS macro branch $pair: [llength $xs] clock pins, buffer at ([ord::dbu_to_microns $x] [ord::dbu_to_microns $y])"
}

# The central column fence of the seam buffer is full, and the 190 or so tree
# buffers that fell in it pushed its cells 50 to 150 um along the column.
# They are legalized into the open centre beside it instead.
adopt_new_cells seam
detailed_placement
global_connect

write_db $run_dir/5_2_branch.odb
