source flow/setup.tcl
read_db $::env(CHECK_DB)
read_sdc constraints/hosta_sst.func.sdc
set block [ord::get_db_block]
set failures 0

# A database after the clock tree is checked with CHECK_STAGE=final. Its
# netlist has grown by repair and fill, so utilization is taken from the
# floorplan database of the same run. Local density is held to the same 65%
# in both modes, fill left out.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placement"}]
if {$stage ni {placement final}} {
  error "CHECK_STAGE is placement or final, not $stage"
}

# LISTED MISSES
# A failed item with a figure is reported as LISTED, and does not fail the
# check, when a check_floorplan row of the pending file gives the same whole
# item with a figure no lower than the new one (for example "density: centre
# column 78.6%"). Every figure compared here is a density, an area or a
# count, so a higher one is worse. An item without a figure always fails.
# Where the file gives an item more than once, as the figures of several
# runs, its first occurrence is the limit, so a row names that run first.
set pending [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set listed_rows {}
set listed 0
if {[info exists ::env(CHECK_PENDING)] || [file exists $pending]} {
  set channel [open $pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^check_floorplan\s+(.*)$} $line -> text]} {
      lappend listed_rows $text
    }
  }
  close $channel
}

proc escape {text} {
  return [regsub -all {[][\\^$.|?*+(){}]} $text {\\&}]
}

# An item with figures gives its detail as a format, with %s for each figure.
proc verdict {ok name detail {figures {}}} {
  if {[llength $figures] > 0} {
    set template $detail
    set detail [format $template {*}$figures]
  }
  if {$ok} {
    puts "PASS $name: $detail"
    return
  }
  if {[llength $figures] == 0} {
    puts "FAIL $name: $detail"
    incr ::failures
    return
  }

  # Same whole item, bounded by the separators of a row
  set pieces {}
  foreach piece [split [string map {%s \x00} $template] \x00] {
    lappend pieces [escape [string map {%% %} $piece]]
  }
  set pattern {(?:^|[\s,;(])(}
  append pattern [escape "$name: "] [join $pieces {([^\s,;]+)}] {)(?=$|[\s,;)])}
  set found {}
  foreach row $::listed_rows {
    set found [regexp -inline -- $pattern $row]
    if {[llength $found] > 0} {
      break
    }
  }
  if {[llength $found] == 0} {
    puts "FAIL $name: $detail"
    incr ::failures
    return
  }

  set entry [lindex $found 1]
  foreach figure $figures limit [lrange $found 2 end] {
    if {![string is double -strict $limit]} {
      puts "FAIL $name: $detail (the figure of \"$entry\" in $::pending can't be read)"
      incr ::failures
      return
    }
    if {$figure > $limit} {
      puts "FAIL $name: $detail (worse than \"$entry\" in $::pending)"
      incr ::failures
      return
    }
  }
  puts "LISTED $name: $detail (\"$entry\" in $::pending)"
  incr ::listed
}

proc setting {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^set $name (\\S+)" $text -> value]} {
    error "setting $name not found in $file"
  }
  return $value
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc overlaps {a b} {
  lassign $a allx ally aurx aury
  lassign $b bllx blly burx bury
  return [expr {$allx < $burx && $bllx < $aurx && $ally < $bury && $blly < $aury}]
}

# FLOW SETTINGS
set target [setting flow/floorplan.tcl target_utilization]
set aspect [setting flow/floorplan.tcl die_aspect]
set halo [setting flow/floorplan.tcl halo]
verdict [expr {$target == 0.53}] settings "target utilization $target"
verdict [expr {$aspect == 1.6}] settings "die aspect $aspect"
set channel_file [open flow/floorplan.tcl]
set channel_text [read $channel_file]
close $channel_file
if {![regexp -line {^set channels \{([^\}]*)\}} $channel_text -> channels]} {
  error "setting channels not found in flow/floorplan.tcl"
}
set channel_sizes [dict values $channels]
verdict [expr {[llength $channel_sizes] == 4 && [tcl::mathfunc::min {*}$channel_sizes] >= 80
  && [tcl::mathfunc::max {*}$channel_sizes] <= 100}] settings "macro channels $channels"
verdict [expr {$halo > 0}] settings "macro halo $halo um"
set routing [open flow/layer_reserve.tcl]
set text [read $routing]
close $routing
verdict [regexp {set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5} $text] settings "signal and clock routing on Metal2 to Metal5"

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($die_aspect - 1.6) < 0.005}] outline [format "die %.2f x %.2f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $die_aspect]
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
# The outline was fixed at RTL freeze at 53% of the netlist then. The RTL
# has grown since, so the die is held to the frozen area and the utilization
# inside it is reported.
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
verdict [expr {$die_area <= 2524460.0}] outline "die area %s um2, frozen at 2,524,460 um2" [format %.0f $die_area]
if {$stage eq "placement"} {
  puts [format "NOTE utilization: %.1f%% of the core less macros, 53%% at RTL freeze" [expr {100 * $utilization}]]
}

# OUTLINE AT THE FLOORPLAN
if {$stage eq "final"} {
  set core_width [setting flow/floorplan.tcl core_width]
  set core_height [setting flow/floorplan.tcl core_height]
  set die_width [expr {$core_width + [setting flow/floorplan.tcl margin_west] + [setting flow/floorplan.tcl margin_east]}]
  set die_height [expr {round($die_width / $aspect / 0.005) * 0.005}]
  verdict [expr {abs([microns [$core dx]] - $core_width) < 0.001 && abs([microns [$core dy]] - $core_height) < 0.001}] outline \
    [format "core %.2f x %.2f um, %.4f mm2, set %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]] [expr {$core_area / 1e6}] $core_width $core_height]
  verdict [expr {abs([microns [$die dx]] - $die_width) < 0.001 && abs([microns [$die dy]] - $die_height) < 0.001}] outline \
    [format "die %.2f x %.2f um, %.4f mm2, set %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] \
    [expr {[microns [$die dx]] * [microns [$die dy]] / 1e6}] $die_width $die_height]

  set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$run_dir/3_pdn.odb"}]
  if {![file readable $floorplan_file]} {
    verdict 0 utilization "floorplan database $floorplan_file can't be read"
  } else {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_file
    set floorplan [[$floorplan_db getChip] getBlock]
    set entry_area 0.0
    set entry_macro_area 0.0
    set entry_flops {}
    foreach inst [$floorplan getInsts] {
      set master [$inst getMaster]
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[$master isBlock]} {
        set entry_macro_area [expr {$entry_macro_area + $area}]
      } else {
        set entry_area [expr {$entry_area + $area}]
      }
      if {[string match sg13g2_sdf* [$master getName]]} {
        lappend entry_flops [$inst getName]
      }
    }
    set final_flops {}
    foreach inst [$block getInsts] {
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend final_flops [$inst getName]
      }
    }
    set same_flops [expr {[lsort $entry_flops] eq [lsort $final_flops]}]
    verdict $same_flops floorplan "[llength $entry_flops] scan flops in $floorplan_file, [llength $final_flops] here,\
      [expr {$same_flops ? "the same" : "not the same"}] instances"
    set same_outline 1
    foreach method {getDieArea getCoreArea} {
      foreach edge {xMin yMin xMax yMax} {
        if {[[$floorplan $method] $edge] != [[$block $method] $edge]} {
          set same_outline 0
        }
      }
    }
    verdict $same_outline outline "die and core the same as in the floorplan database"
    set entry_utilization [expr {$entry_area / ($core_area - $entry_macro_area)}]
    puts [format "NOTE utilization: %.1f%% at the floorplan, %.0f um2 of cells entering placement over the core less macros, 53%% at RTL freeze" \
      [expr {100 * $entry_utilization}] $entry_area]
  }

  set spacer_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      set spacer_area [expr {$spacer_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  puts [format "NOTE utilization: %.1f%% in this database, %.0f um2 of cells without fill and decap" \
    [expr {100 * ($cell_area - $spacer_area) / ($core_area - $macro_area)}] [expr {$cell_area - $spacer_area}]]
}

# MACROS
verdict [expr {[llength $macros] == 8}] macros "[llength $macros] macros"
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set clear 1
  foreach other $macros {
    if {$other ne $inst} {
      set other_box [$other getBBox]
      if {[overlaps $placed [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]]} {
        set clear 0
      }
    }
  }
  verdict [expr {$grid && $inside && $fixed && $clear && [$inst getOrient] in {R0 MX}}] macro \
    "$name [$inst getOrient] at ([microns [$box xMin]] [microns [$box yMin]]), grid $grid, inside $inside, fixed $fixed, clear $clear"
}

# Side of the signal pins, from their placed shapes
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {$sum / $count < $middle ? "south" : "north"}]
}

proc macro_of {block unit} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$unit.*" [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

set pairs {
  south_west u_seam_buffer.u_bank0_low u_seam_buffer.u_bank0_high
  north_west u_seam_buffer.u_bank1_low u_seam_buffer.u_bank1_high
  north_east u_equiv.u_table0          u_equiv.u_table1
  south_east u_merge.u_record0         u_merge.u_record1
}
foreach {corner outer_unit inner_unit} $pairs {
  set outer [macro_of $block $outer_unit]
  set inner [macro_of $block $inner_unit]
  if {$outer eq "" || $inner eq ""} {
    verdict 0 pairing "$corner pair $outer_unit, $inner_unit not found"
    continue
  }
  set outer_box [$outer getBBox]
  set inner_box [$inner getBBox]
  if {[string match south* $corner]} {
    set at_edge [expr {[$outer_box yMin] == [$core yMin]}]
    set facing [expr {[pin_edge $outer] eq "north" && [pin_edge $inner] eq "south"}]
    set gap [microns [expr {[$inner_box yMin] - [$outer_box yMax]}]]
  } else {
    set at_edge [expr {[$core yMax] - [$outer_box yMax] <= 5}]
    set facing [expr {[pin_edge $outer] eq "south" && [pin_edge $inner] eq "north"}]
    set gap [microns [expr {[$outer_box yMin] - [$inner_box yMax]}]]
  }
  if {[string match *west $corner]} {
    set side [expr {[$outer_box xMin] == [$core xMin] && [$inner_box xMin] == [$core xMin]}]
  } else {
    set side [expr {[$core xMax] - [$outer_box xMax] < 480 && [$core xMax] - [$inner_box xMax] < 480}]
  }
  verdict [expr {$at_edge && $facing && $side && $gap >= 80 && $gap <= 100}] pairing \
    "$corner outer [$outer getOrient] at core edge $at_edge, pin edges facing $facing, on its side $side, channel $gap um"
}

# KEEP-OUTS
set halo_dbu [ord::microns_to_dbu $halo]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $keepouts {
    if {[overlaps $placed $keepout]} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] keepouts "%s cells within $halo um of a macro" $intruders
set row_intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
      incr row_intruders
      break
    }
  }
}
verdict [expr {$row_intruders == 0}] keepouts "%s rows within $halo um of a macro" $row_intruders

# Signals must not cross a macro on Metal4, where its own obstructions leave
# gaps between the supply pins.
set open_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[[$shape getTechLayer] getName] eq "Metal4" && [$shape xMin] <= [$box xMin] && [$shape yMin] <= [$box yMin]
        && [$shape xMax] >= [$box xMax] && [$shape yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_macros [$inst getName]
  }
}
verdict [expr {[llength $open_macros] == 0}] keepouts "%s macros without a Metal4 routing blockage $open_macros" \
  [llength $open_macros]

# PINS
proc macro_box {block unit} {
  set box [[macro_of $block $unit] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set west_band [list [lindex [macro_box $block u_seam_buffer.u_bank0_high] 3] [lindex [macro_box $block u_seam_buffer.u_bank1_high] 1]]
set east_band [list [lindex [macro_box $block u_merge.u_record1] 3] [lindex [macro_box $block u_equiv.u_table1] 1]]
set north_gap [list [lindex [macro_box $block u_seam_buffer.u_bank1_low] 2] [lindex [macro_box $block u_equiv.u_table0] 0]]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set expected {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    s_axis_pix_* {set edge west}
    m_axis_blob_* {set edge east}
    default {set edge north}
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    verdict 0 pins "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $edge {
    west {set ok [expr {[$box xMin] == [$die xMin] && $y > [lindex $west_band 0] && $y < [lindex $west_band 1]}]}
    east {set ok [expr {[$box xMax] == [$die xMax] && $y > [lindex $east_band 0] && $y < [lindex $east_band 1]}]}
    north {set ok [expr {[$box yMax] == [$die yMax] && $x > [lindex $north_gap 0] && $x < [lindex $north_gap 1]}]}
  }
  if {$name in {clk_core clk_cfg rst_core_n rst_cfg_n}} {
    set ok [expr {$ok && abs($x - $centre) < [ord::microns_to_dbu 50]}]
  }
  set ok [expr {$ok && $layer in {Metal2 Metal3 Metal4 Metal5}}]
  if {!$ok} {
    verdict 0 pins "$name on $layer at ([microns $x] [microns $y]) is not on the $edge edge in its band"
  }
  lappend expected $ok
}
verdict [expr {[lsearch $expected 0] < 0}] pins "[llength $expected] signal pins on their edges and bands, on Metal2 to Metal5"

# REGIONS
# Each fence, and each open area that the fences leave to the central units
# and the seam buffer, must stay below the planned local density.
proc area_density {block box} {
  lassign $box llx lly urx ury
  set placed 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
      set master [$inst getMaster]
      set placed [expr {$placed + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return [expr {$placed / ([microns [expr {$urx - $llx}]] * [microns [expr {$ury - $lly}]])}]
}

set areas {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend areas "[$region getName] fence" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set fence([$region getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set south_west [macro_box $block u_seam_buffer.u_bank0_high]
set north_west [macro_box $block u_seam_buffer.u_bank1_high]
set south_east [macro_box $block u_merge.u_record1]
set north_east [macro_box $block u_equiv.u_table1]
set low_outer [macro_box $block u_seam_buffer.u_bank0_low]
set high_outer [macro_box $block u_seam_buffer.u_bank1_low]
lappend areas "centre column" [list [expr {[lindex $south_west 2] + $halo_dbu}] [$core yMin] [expr {[lindex $south_east 0] - $halo_dbu}] [$core yMax]]
if {[info exists fence(input)] && [info exists fence(resolve)]} {
  lappend areas "west band inner end" [list [lindex $fence(input) 2] [lindex $fence(input) 1] [lindex $south_west 2] [lindex $fence(input) 3]]
  lappend areas "east band inner end" [list [lindex $south_east 0] [lindex $fence(resolve) 1] [lindex $fence(resolve) 0] [lindex $fence(resolve) 3]]
}
lappend areas "south-west channel" [list [lindex $low_outer 0] [expr {[lindex $low_outer 3] + $halo_dbu}] [lindex $low_outer 2] [expr {[lindex $south_west 1] - $halo_dbu}]]
lappend areas "north-west channel" [list [lindex $high_outer 0] [expr {[lindex $north_west 3] + $halo_dbu}] [lindex $high_outer 2] [expr {[lindex $high_outer 1] - $halo_dbu}]]
foreach {name box} $areas {
  set density [area_density $block $box]
  verdict [expr {$density <= 0.65}] density "$name %s%%" [format %.1f [expr {100 * $density}]]
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr floating
      if {$floating <= 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
verdict [expr {$floating == 0}] supplies "%s supply pins off VDD and VSS" $floating
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  verdict [expr {!$failed}] supplies "check_power_grid $net [expr {$failed ? $message : "connected"}]"
}
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
verdict [expr {$top_metal2 == 0}] layers "%s shapes on TopMetal2" $top_metal2

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# After placement, repair may put buffers and delay cells into a chain or the
# scan_en tree. In the final stage they are stepped through.
proc behind_buffers {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$::stage ne "final" || $driver eq ""} {
      break
    }
    set cell [sta::find_liberty_cell [[[$driver getInst] getMaster] getName]]
    if {$cell eq "NULL" || $cell eq "" || ![$cell is_buffer]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set scan_flops 0
set enable_net [[$block findBTerm scan_en] getNet]
set misses 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
    set shift [behind_buffers [[$inst findITerm SCE] getNet]]
    if {$shift eq "NULL" || $shift ne $enable_net} {
      incr misses
    }
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0}] scan "$scan_flops scan flops, %s flops not replaced" $plain_flops
verdict [expr {$misses == 0}] scan "%s scan flops without scan_en on their enable" $misses

set chained 0
set chains {}
for {set index 0} {$index < 9} {incr index} {
  if {$index < 8} {
    set output "scan_out\[$index\]"
    set input "scan_in\[$index\]"
    set clock clk_core
  } else {
    set output scan_cfg_out
    set input scan_cfg_in
    set clock clk_cfg
  }
  set net [behind_buffers [[$block findBTerm $output] getNet]]
  set input_net [[$block findBTerm $input] getNet]
  set length 0
  set ok 1
  set reason ""
  set last ""
  while {$net ne "NULL" && $net ne $input_net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
      set ok 0
      set reason "broken after $length flops"
      break
    }
    set inst [$driver getInst]
    if {$last eq ""} {
      set last [$inst getName]
    }
    if {[clock_port [$inst findITerm CLK]] ne $clock} {
      set ok 0
      set reason "[$inst getName] is not on $clock"
      break
    }
    incr length
    if {$length > $scan_flops} {
      set ok 0
      set reason "loops"
      break
    }
    set net [behind_buffers [[$inst findITerm SCD] getNet]]
  }
  if {$net eq "NULL"} {
    set ok 0
    set reason "does not reach $input"
  }
  if {[string match *.u_stage1 $last]} {
    set ok 0
    set reason "ends on synchronizer first stage $last"
  }
  incr chained $length
  verdict $ok scan "chain $input to $output on $clock, $length flops $reason"
}
verdict [expr {$chained == $scan_flops}] scan "$chained of $scan_flops scan flops on the chains"

# CONSTRAINTS
# Every object that either mode's constraints name must exist.
set unmatched {}
foreach sdc {constraints/hosta_sst.func.sdc constraints/hosta_sst.shift.sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set start 0
  while {[regexp -start $start -indices {\[get_(ports|clocks|pins|cells|nets) } $text match]} {
    set depth 0
    for {set end [lindex $match 0]} {$end < [string length $text]} {incr end} {
      set character [string index $text $end]
      if {$character eq "\["} {
        incr depth
      } elseif {$character eq "\]"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    set command [string range $text [expr {[lindex $match 0] + 1}] [expr {$end - 1}]]
    set kind [lindex $command 0]
    foreach pattern [lindex $command end] {
      if {[llength [$kind -quiet $pattern]] == 0} {
        lappend unmatched "$sdc: $kind $pattern"
      }
    }
    set start $end
  }
}
verdict [expr {[llength $unmatched] == 0}] constraints \
  "%s constraint objects that match nothing [string map {% %%} [join $unmatched {, }]]" [llength $unmatched]

set report [file join $run_dir check_setup.rpt]
sta::redirect_file_begin $report
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set channel [open $report]
set text [read $channel]
close $channel
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained
set unclocked 0
regexp {There (?:is|are) (\d+) unclocked register} $text -> unclocked
verdict [expr {$unconstrained == 0 && $unclocked == 0}] constraints "%s unconstrained endpoints, %s unclocked registers (func)" \
  [list $unconstrained $unclocked]

if {$failures == 0} {
  puts "CHECK PASSED[expr {$listed > 0 ? " with $listed listed misses" : ""}]"
} else {
  puts "CHECK FAILED $failures"
  exit 1
}
