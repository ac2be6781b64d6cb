source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design hosta_sst
read_sdc constraints/hosta_sst.func.sdc
source $kit_dir/rc.tcl

# OUTLINE
# The core gives 53% utilization to the netlist that enters placement, and
# the die is 1.6:1 around it. The fit for the current netlist is printed at
# the end, and the two figures here are set from it.
set core_width 1889.76                                ;# 3937 sites
set core_height 1179.36                               ;# 312 rows
set target_utilization 0.53
set die_aspect 1.6

# The margins between core and die carry the wires that cannot cross the
# macros: the bottom band from the input side down and up into the seam
# channels (about 150 wires each way) in the west, and the walk results from
# the record and engine channels into the resolver (about 100) in the east.
# At about 3 usable tracks per micron on Metal2 and Metal4 that takes 70 and
# 50 um.
set margin_west 70.08
set margin_east 49.92

set die_width [expr {$core_width + $margin_west + $margin_east}]
set die_height [expr {round($die_width / $die_aspect / 0.005) * 0.005}]
set core_llx $margin_west
set core_lly [expr {round(($die_height - $core_height) / 2 / 3.78) * 3.78}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly [expr {$core_llx + $core_width}] [expr {$core_lly + $core_height}]]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
source $kit_dir/tracks.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# NETLIST CLEAN-UP
remove_buffers

# SCAN REPLACEMENT
# Done before the power grid exists, because scan_replace crashes on IHP once
# the grid is built. The chains are stitched by location after placement.
set_dft_config -clock_mixing no_mix
scan_replace

# MACROS
# Every macro has its signal pins on Metal2 along its bottom edge. Each pair
# faces its pin edges across a shared channel. The outer macro is flush with
# the core edge and the inner one faces it. Each channel is 80 to 100 um and
# set for its group at about 58% (REGION lines below). The south-west channel
# holds only the capture and address logic of seam bank 0, so it keeps the
# smallest height.
set halo 5.0
set channels {south_west 80.0 north_west 95.0 north_east 82.0 south_east 86.0}

proc macros_of {block {unit ""}} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ($unit eq "" || [string match "$unit*" [$inst getName]])} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_of {block unit} {
  set found [macros_of $block $unit]
  if {[llength $found] != 1} {
    error "expected one macro under $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set macro_count [llength [macros_of $block]]
if {$macro_count != 8} {
  error "expected 8 macros, found $macro_count"
}

# Pairs: corner, outer and inner macro
set pairs {
  south_west u_seam_buffer.u_bank0_low u_seam_buffer.u_bank0_high
  north_west u_seam_buffer.u_bank1_low u_seam_buffer.u_bank1_high
  north_east u_equiv.u_table0          u_equiv.u_table1
  south_east u_merge.u_record0         u_merge.u_record1
}

foreach {corner outer_unit inner_unit} $pairs {
  set outer [macro_of $block $outer_unit]
  set inner [macro_of $block $inner_unit]
  set width [ord::dbu_to_microns [[$outer getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$outer getMaster] getHeight]]
  set channel [dict get $channels $corner]
  if {[string match *west $corner]} {
    set x $core_llx
  } else {
    set x [expr {floor(($core_urx - $width) / 0.48) * 0.48}]
  }
  # MX turns the pin edge up, R0 keeps it down
  if {[string match south* $corner]} {
    set outer_y $core_lly
    set inner_y [snap [expr {$outer_y + $height + $channel}] 0.005]
    set outer_orientation MX
    set inner_orientation R0
  } else {
    set outer_y [expr {floor(($core_ury - $height) / 0.005) * 0.005}]
    set inner_y [snap [expr {$outer_y - $channel - $height}] 0.005]
    set outer_orientation R0
    set inner_orientation MX
  }
  place_macro -macro_name [$outer getName] -location [list $x $outer_y] -orientation $outer_orientation -exact
  place_macro -macro_name [$inner getName] -location [list $x $inner_y] -orientation $inner_orientation -exact
  $outer setPlacementStatus FIRM
  $inner setPlacementStatus FIRM
  set macro_box($corner) [list $x [expr {min($outer_y, $inner_y)}] [expr {$x + $width}] \
    [expr {max($outer_y, $inner_y) + $height}]]
  set channel_box($corner) [list $x [expr {min($outer_y, $inner_y) + $height}] [expr {$x + $width}] \
    [expr {max($outer_y, $inner_y)}]]
  puts [format "MACROS %-10s %-34s %s at (%.2f %.2f)  %-34s %s at (%.2f %.2f), channel %.0f um" $corner \
    [$outer getName] $outer_orientation $x $outer_y [$inner getName] $inner_orientation $x $inner_y $channel]
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# MACRO ROUTING BLOCKAGES
# The macros' own obstructions cover Metal1 to Metal3 but leave gaps between
# the Metal4 supply pins, through which the global router took signals north
# to south across the arrays. Metal4 is closed to signals over every macro,
# so that such wires use the centre column and the core margins.
foreach inst [macros_of $block] {
  set box [$inst getBBox]
  create_obstruction -layer Metal4 -except_pg -region [list [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# PINS
# The pixel stream enters at the west middle band and the blob stream leaves
# at the east middle band. Register port, scan, clocks and resets sit in the
# centre of the north edge.
set centre [expr {$die_width / 2}]
set west_band_low [lindex $macro_box(south_west) 3]
set west_band_high [lindex $macro_box(north_west) 1]
set east_band_low [lindex $macro_box(south_east) 3]
set east_band_high [lindex $macro_box(north_east) 1]
set west_low [expr {$west_band_low + 10}]
set west_high [expr {$west_band_high - 10}]
set east_low [expr {$east_band_low + 10}]
set east_high [expr {$east_band_high - 10}]
set_io_pin_constraint -region left:$west_low-$west_high -pin_names \
  {s_axis_pix_tdata[*] s_axis_pix_tuser[*] s_axis_pix_tlast s_axis_pix_tvalid s_axis_pix_tready}
set_io_pin_constraint -region right:$east_low-$east_high -pin_names \
  {m_axis_blob_tdata[*] m_axis_blob_tlast m_axis_blob_tvalid m_axis_blob_tready}
set_io_pin_constraint -region top:[expr {$centre - 8}]-[expr {$centre + 8}] -pin_names \
  {clk_core clk_cfg rst_core_n rst_cfg_n}
set_io_pin_constraint -region top:[expr {$centre - 130}]-[expr {$centre - 12}] -pin_names \
  {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}
set_io_pin_constraint -region top:[expr {$centre + 12}]-[expr {$centre + 70}] -pin_names \
  {scan_en scan_mode scan_in[*] scan_out[*] scan_cfg_in scan_cfg_out}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# TIE CELLS
# One tie cell for each tied pin, made once macros and pins are placed, so
# that the ties of macro pins and ports start next to them. After global
# placement the ties are shared by groups of nearby loads (flow/ties.tcl).
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# PLACEMENT GROUPS
# Each channel holds the cells on its macros' pins (capture registers,
# address and enable logic, tie cells) and the unit that the channel serves.
# The register block has no neighbour on the data path, so it takes the free
# rows of the north-west channel, the nearest to the register port pins. The
# rest of the seam buffer forms a group of its own.
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc unit_cells {block unit} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Cells of the owning unit that share a net other than the clock with the macros
proc pin_cells {block unit macros} {
  set found {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {![[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]] && $inst ni $found} {
          lappend found $inst
        }
      }
    }
  }
  return $found
}

set bank0 [pin_cells $block u_seam_buffer [macros_of $block u_seam_buffer.u_bank0]]
set bank1 [pin_cells $block u_seam_buffer [macros_of $block u_seam_buffer.u_bank1]]
set seam {}
foreach inst [unit_cells $block u_seam_buffer] {
  if {$inst ni $bank0 && $inst ni $bank1 && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend seam $inst
  }
}
set groups [list \
  input [unit_cells $block u_input] \
  resolve [unit_cells $block u_resolve] \
  equiv [unit_cells $block u_equiv] \
  merge [unit_cells $block u_merge] \
  bank0 $bank0 \
  bank1 [concat $bank1 [unit_cells $block u_regs]] \
  seam $seam \
]

# Each tie cell joins the group of the cell whose pin it ties. A tie on a
# port joins the fence that its pin opens into, once the fences are drawn.
set group_of {}
foreach {name members} $groups {
  foreach inst $members {
    dict set group_of [$inst getName] $name
  }
}
set port_ties {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [dict exists $group_of [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend port_ties $inst
    }
    foreach load [$net getITerms] {
      set owner [[$load getInst] getName]
      if {[$load getInst] ne $inst && [dict exists $group_of $owner]} {
        dict lappend groups [dict get $group_of $owner] $inst
        break
      }
    }
  }
}

proc add_areas {groups} {
  foreach {name members} $groups {
    set ::group_area($name) 0.0
    foreach inst $members {
      set ::group_area($name) [expr {$::group_area($name) + [cell_area $inst]}]
    }
  }
}
add_areas $groups

# PLACEMENT REGIONS
# Every fence is exclusive and one rectangle, because the placer takes each
# fence as its bounding box. The input side is fenced into the west end of
# the west middle band, the resolver with the output slice into the east end
# of the east middle band, and each channel holds its group. The seam
# buffer's shared logic (landing muxes, prefetch FIFO, top beat window) runs
# along the west side of the centre column from the mouth of one seam channel
# to the other, so that captured words leave both channels at their east ends
# instead of climbing the core margin. The comparator and the union queue
# take what the fences leave, which is the rest of the centre column and the
# inner ends of both middle bands.
# The input fence is set at 60%. The resolver's fence is packed to 71%, so
# that the rows it gives up join the centre column's free area east of the
# seam fence, where the union queue stands. At 60% the placer raised the
# centre's target density to 0.81 and packed the queue's logic at the foot
# of the centre column to 100% in places, where the detailed router's last
# markers stayed (X18, R38 routed again: 1,328 of 1,669 after pass 6 within x 950 to
# 1,150 um, y 150 to 350 um). At 72% the target was 0.78, and the first two
# global routes of the current RTL give 2 overflows (X22, runs/r39.rst).
# Giving the input fence's rows to the west band instead (X12) moved the
# overflow to the strap columns that the west band's traffic crosses.
# 0.71 in place of X22's 0.72 keeps the fence at global placement within
# the 67.0% that R32's final check read there (X22 at 0.72: 67.9%); the
# fence takes 1,118 um2 more of the rows (82,290 um2, X22: 81,172).
set region_density 0.60
set resolve_density 0.71

proc channel_rows {box} {
  lassign $box llx lly urx ury
  return [list $llx [expr {$lly + $::halo}] $urx [expr {$ury - $::halo}]]
}

set west_height [expr {$west_band_high - $west_band_low - 2 * $halo}]
set east_height [expr {$east_band_high - $east_band_low - 2 * $halo}]
set input_length [expr {$group_area(input) / $region_density / $west_height}]
set seam_llx [expr {[lindex $macro_box(south_west) 2] + $halo}]
set seam_lly [lindex $channel_box(south_west) 1]
set seam_ury [lindex $channel_box(north_west) 3]
# The seam group is mostly FIFO and capture registers, and is packed
# denser, so that its fence does not take the centre column's rows.
set seam_density 0.70
set seam_width [expr {$group_area(seam) / $seam_density / ($seam_ury - $seam_lly)}]
set resolve_length [expr {$group_area(resolve) / $resolve_density / $east_height}]

set regions [list \
  input [list $core_llx [expr {$west_band_low + $halo}] \
    [snap [expr {$core_llx + $input_length}] 0.48] [expr {$west_band_high - $halo}]] \
  resolve [list [snap [expr {$core_urx - $resolve_length}] 0.48] [expr {$east_band_low + $halo}] \
    $core_urx [expr {$east_band_high - $halo}]] \
  equiv [channel_rows $channel_box(north_east)] \
  merge [channel_rows $channel_box(south_east)] \
  bank0 [channel_rows $channel_box(south_west)] \
  bank1 [channel_rows $channel_box(north_west)] \
  seam [list $seam_llx $seam_lly [snap [expr {$seam_llx + $seam_width}] 0.48] $seam_ury] \
]

foreach inst $port_ties {
  lassign [$inst getLocation] x y
  foreach {name box} $regions {
    lassign $box llx lly urx ury
    if {$x >= [ord::microns_to_dbu $llx] && $x <= [ord::microns_to_dbu $urx]
        && $y >= [ord::microns_to_dbu $lly] && $y <= [ord::microns_to_dbu $ury]} {
      dict lappend groups $name $inst
      break
    }
  }
}
add_areas $groups

set fenced_area 0.0
set fenced_cells 0.0
foreach {name box} $regions {
  # Seam bank 0's capture logic fills a fifth of its channel, and its fence
  # is inclusive, so that the legalizer can put other cells in its free rows.
  # With no fence there the comparator's first stage moved into the channel,
  # and global route overflowed 12,999 times over both bank 0 macros (R11).
  set region [odb::dbRegion_create $block $name]
  $region setRegionType [expr {$name eq "bank0" ? "INCLUSIVE" : "EXCLUSIVE"}]
  lassign $box llx lly urx ury
  odb::dbBox_create $region [ord::microns_to_dbu $llx] [ord::microns_to_dbu $lly] \
    [ord::microns_to_dbu $urx] [ord::microns_to_dbu $ury]
  set group [odb::dbGroup_create $region $name]
  set members [dict get $groups $name]
  foreach inst $members {
    $group addInst $inst
  }
  set area [expr {($urx - $llx) * ($ury - $lly)}]
  set fenced_area [expr {$fenced_area + $area}]
  set fenced_cells [expr {$fenced_cells + $group_area($name)}]
  puts [format "REGION %-8s %6d cells %9.0f um2 in %9.0f um2 (%.0f %.0f %.0f %.0f), %5.1f%%" $name \
    [llength $members] $group_area($name) $area $llx $lly $urx $ury [expr {100.0 * $group_area($name) / $area}]]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [cell_area $inst]}]
  } else {
    set cell_area [expr {$cell_area + [cell_area $inst]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set centre_cells [expr {$cell_area - $fenced_cells}]
set centre_area [expr {$row_area - $fenced_area}]
puts [format "REGION centre   %6s       %9.0f um2 in %9.0f um2 of rows outside the fences, %5.1f%%" "" \
  $centre_cells $centre_area [expr {100.0 * $centre_cells / $centre_area}]]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# OUTLINE FIT
# The core for the target utilization at the die aspect, with the margins
# above, from (w + margin_west + margin_east) = aspect (h + 2 margin_y) and
# w h = macros + cells / target.
set core_area [expr {$core_width * $core_height}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set needed [expr {$macro_area + $cell_area / $target_utilization}]
set margin_y [expr {($die_height - $core_height) / 2}]
set quadratic_b [expr {2 * $die_aspect * $margin_y - $margin_west - $margin_east}]
set fit_height [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b + 4 * $die_aspect * $needed)) / (2 * $die_aspect)}]
set fit_width [expr {$needed / $fit_height}]
puts [format "OUTLINE die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "OUTLINE cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area [expr {100 * $utilization}]]
puts [format "OUTLINE core for %.0f%%: %.2f x %.2f um (%d sites, %d rows)" [expr {100 * $target_utilization}] \
  $fit_width $fit_height [expr {round($fit_width / 0.48)}] [expr {round($fit_height / 3.78)}]]

write_db $run_dir/2_floorplan.odb
