# NEW CELLS IN FENCES
# Cells added by repair join no group, so the legalizer would move every one
# of them out of the fence it was placed in. Each is adopted by the region
# under it, or by the nearest region when that is nearer than any row open to
# the central cells (a buffer that repair put over a macro or at a port
# outside the core, for one).
# Regions listed as closed take no new cells, which are then legalized into
# the open rows beside them.
proc adopt_new_cells {{closed {}}} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend fences [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Row stretches outside every fence: y, x from, x to
  set open {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set stretches [list [list [$box xMin] [$box xMax]]]
    foreach {name fence} $fences {
      lassign $fence llx lly urx ury
      if {[$box yMin] < $lly || [$box yMin] >= $ury} {
        continue
      }
      set remaining {}
      foreach stretch $stretches {
        lassign $stretch from to
        if {$from < $llx} {
          lappend remaining [list $from [expr {min($to, $llx)}]]
        }
        if {$to > $urx} {
          lappend remaining [list [expr {max($from, $urx)}] $to]
        }
      }
      set stretches $remaining
    }
    foreach stretch $stretches {
      lappend open [list [$box yMin] {*}$stretch]
    }
  }

  set margin [ord::microns_to_dbu 10.0]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  set core [$block getCoreArea]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set over_macro 0
    foreach box $blocked {
      lassign $box llx lly urx ury
      if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
        set over_macro 1
        break
      }
    }
    set off_core [expr {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]}]
    set open_distance 0
    if {$over_macro || $off_core} {
      set open_distance inf
      foreach stretch $open {
        lassign $stretch row_y from to
        set distance [expr {max(0, $from - $x, $x - $to) + abs($y - $row_y)}]
        set open_distance [expr {min($open_distance, $distance)}]
      }
    }
    set nearest ""
    set fence_distance inf
    foreach {name fence} $fences {
      lassign $fence llx lly urx ury
      set distance [expr {max(0, $llx - $x, $x - $urx + 1) + max(0, $lly - $y, $y - $ury + 1)}]
      if {$distance < $fence_distance} {
        set nearest $name
        set fence_distance $distance
      }
    }
    if {$nearest ne "" && $nearest ni $closed && ($fence_distance == 0 || $fence_distance < $open_distance)} {
      [$block findGroup $nearest] addInst $inst
      incr adopted
    }
  }
  puts "PLACE adopted $adopted new cells into regions"

  # A cell that a fence adopts from over a macro stays outside the fence
  # until legalization. The legalizer's search then fails for it, and its
  # fallback packs the whole group against both ends of the fence (R34f: the
  # seam fence's middle left at 12 to 35%). Every group cell is therefore
  # moved inside its fence first.
  set pulled 0
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    if {$group eq "NULL"} {
      continue
    }
    set fence [lindex [$region getBoundaries] 0]
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      set inside_x [expr {min(max($x, [$fence xMin]), [$fence xMax] - ([$box xMax] - [$box xMin]))}]
      set inside_y [expr {min(max($y, [$fence yMin]), [$fence yMax] - ([$box yMax] - [$box yMin]))}]
      if {$inside_x != $x || $inside_y != $y} {
        $inst setLocation $inside_x $inside_y
        incr pulled
      }
    }
  }
  puts "PLACE moved $pulled group cells inside their fences"
}

# LEGALIZATION
# A legalization that fails at the default displacement is tried once more
# with a wider one, and the database is kept for inspection if that fails.
proc legalize_new_cells {} {
  if {![catch {detailed_placement}]} {
    return
  }
  puts "PLACE legalizing again with a wider displacement"
  if {[catch {detailed_placement -max_displacement {2000 400}}]} {
    write_db $::run_dir/legalize_failed.odb
    error "legalization failed"
  }
}
