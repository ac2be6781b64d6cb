source flow/setup.tcl
read_db $run_dir/6_1_repaired.odb
source $kit_dir/rc.tcl
source flow/fences.tcl
set block [ord::get_db_block]
set_dont_use {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set ::clock_tree_built 1
read_sdc constraints/hosta_sst.func.sdc
source flow/scan_free.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ANTENNAS
# The fences are opened to cells outside their groups from here on, so that
# each diode is placed next to the gate it protects. With exclusive fences the
# diode placer found no site for 4 of them (DPL-0036).
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}
# The diode placer's own legalization fails on 4 diodes at seam bank 0's
# data pins at the west end of its channel (DPL-0036), so its error is caught
# and the diodes are legalized again with a wider reach.
if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10} message]} {
  puts "ANTENNA repair stopped: $message"
}
source flow/diodes.tcl
puts "ANTENNA [group_diodes_with_gates] diodes join their gates' fences"
adopt_new_cells seam
legalize_new_cells
# Diodes that the legalization carried far from their pins protect no pin and
# lengthen their nets: after R19's global route, 15 of 186 lay 29 to 214 um
# from every other pin of their net, and the router's last two markers were
# one net wired across seam bank 1's high macro to such a diode. They are
# removed (flow/diodes.tcl); the route stage adds its own diodes where
# check_antennas still finds a violation on the routed wires.
remove_stray_diodes 25 ANTENNA
check_placement -verbose
global_connect
write_db $run_dir/6_groute.odb

# TIMING
estimate_parasitics -global_routing
set timing_report $run_dir/timing.rpt
set timing_stage "global-route parasitics"
source flow/report_timing.tcl
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $run_dir/worst_paths_full.rpt

# CELLS BY UNIT
# Buffers that repair added carry no unit name and are counted with the top
# level's own cells.
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set macro_area 0.0
set cell_area 0.0
set unit_count {}
set unit_area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [cell_area $inst]}]
    continue
  }
  set cell_area [expr {$cell_area + [cell_area $inst]}]
  if {![regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} {
    set unit "top, repair"
  }
  dict incr unit_count $unit
  set area [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0}]
  dict set unit_area $unit [expr {$area + [cell_area $inst]}]
}
set unit_report [open $run_dir/unit_cells_placed.txt w]
foreach unit [lsort [dict keys $unit_count]] {
  puts $unit_report [format "%-14s %7d cells %10.0f um2" $unit [dict get $unit_count $unit] [dict get $unit_area $unit]]
}
close $unit_report

# UTILIZATION AND DENSITY
# Each fence, and each open area that the fences leave, as the floorplan
# check measures them.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set density_report [open $run_dir/density.rpt w]
puts $density_report [format "cells %.0f um2, core less macros %.0f um2, utilization %.1f%%" \
  $cell_area [expr {$core_area - $macro_area}] $utilization]
puts [format "UTILIZATION %.1f%%" $utilization]

proc box_of {block name} {
  set box [[$block findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set halo [ord::microns_to_dbu 5.0]
set areas {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend areas "[$region getName] fence" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set fence([$region getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set south_west [box_of $block u_seam_buffer.u_bank0_high.u_macro]
set south_east [box_of $block u_merge.u_record1.u_macro]
lappend areas "centre column" [list [expr {[lindex $south_west 2] + $halo}] [$core yMin] \
  [expr {[lindex $south_east 0] - $halo}] [$core yMax]]
lappend areas "west band inner end" [list [lindex $fence(input) 2] [lindex $fence(input) 1] \
  [lindex $south_west 2] [lindex $fence(input) 3]]
lappend areas "east band inner end" [list [lindex $south_east 0] [lindex $fence(resolve) 1] \
  [lindex $fence(resolve) 0] [lindex $fence(resolve) 3]]

foreach {name box} $areas {
  lassign $box llx lly urx ury
  set placed 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
      set placed [expr {$placed + [cell_area $inst]}]
    }
  }
  set area [expr {[ord::dbu_to_microns [expr {$urx - $llx}]] * [ord::dbu_to_microns [expr {$ury - $lly}]]}]
  set line [format "%-20s %9.0f um2 of cells in %9.0f um2, density %5.1f%%" $name $placed $area \
    [expr {100.0 * $placed / $area}]]
  puts $density_report $line
  puts "DENSITY $line"
}
close $density_report

# PICTURES
# The layout picture leaves out the supply nets and is reduced to 64 colours
# to keep it small. The GUI's heat maps need a display, so the overflow map is
# drawn with KLayout from the router's congestion report over the macros and
# regions.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $run_dir/layout.png
exec magick $run_dir/layout.png -colors 64 $run_dir/layout.png
set outline [open $run_dir/outline.txt w]
set die [$block getDieArea]
puts $outline "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $outline "macro [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
}
set core [$block getCoreArea]
puts $outline "core [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]"
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $outline "region [$region getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        puts $outline "strap $net_name [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire xMax]] [ord::dbu_to_microns [$wire yMax]]"
      }
    }
  }
}
close $outline
puts [exec $::env(PYTHON_EXE) flow/congestion_map.py $run_dir/outline.txt $run_dir/congestion_final.rpt $run_dir/congestion.png]
