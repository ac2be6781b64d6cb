# SHARED TIE CELLS
# repair_tie_fanout at the floorplan gives every tied pin a tie cell of its
# own. In R14 that was 6,042 tie cells (43,850 um2, 6.1% of the cell area
# after repair): 4,233 on the reset pins of registers that have no reset
# (every register of the kit has one) and about 1,800 on the macros' unused
# BIST, mask and delay pins. After global placement the ties of one master
# and one fence are shared by groups of loads: at most tie_group loads (the
# Liberty fanout limit of 8) within a box of tie_span um half perimeter. The
# tie that is kept moves to the centre of its loads, and the others go.
# Ties on ports are left as they are.
set tie_group 8
set tie_span 60

proc tie_split {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {$::tie_span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {([llength $loads] <= $::tie_group && $width + $height <= $span) || [llength $loads] == 1} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set groups [expr {([llength $sorted] + $::tie_group - 1) / $::tie_group}]
  if {$groups > 1} {
    set first [expr {(($groups + 1) / 2) * [llength $sorted] / $groups}]
  } else {
    set first [expr {[llength $sorted] / 2}]
  }
  return [concat [tie_split [lrange $sorted 0 [expr {$first - 1}]]] \
    [tie_split [lrange $sorted $first end]]]
}

proc share_tie_cells {} {
  set block [ord::get_db_block]
  # Candidates: a tie whose output net has one instance pin and no port.
  # Each load is {tie x y load_pin}.
  set buckets {}
  set before 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
      continue
    }
    incr before
    set out [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    set net [$out getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {$iterm eq $out ? [continue] : $iterm}}]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    lassign [$load getAvgXY] found x y
    if {!$found} {
      lassign [[$load getInst] getLocation] x y
    }
    set group [$inst getGroup]
    set key [list $master [expr {$group eq "NULL" ? "" : [$group getName]}]]
    dict lappend buckets $key [list $inst $x $y $load]
  }

  set removed 0
  set area 0.0
  dict for {key ties} $buckets {
    foreach group [tie_split $ties] {
      if {[llength $group] < 2} {
        continue
      }
      set kept [lindex $group 0 0]
      set master [[$kept getMaster] getName]
      set kept_net [[$kept findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
      set sum_x 0
      set sum_y 0
      foreach tie $group {
        lassign $tie inst x y load
        incr sum_x $x
        incr sum_y $y
        if {$inst eq $kept} {
          continue
        }
        set net [$load getNet]
        $load disconnect
        $load connect $kept_net
        set master_cell [$inst getMaster]
        set area [expr {$area + [$master_cell getWidth] * [$master_cell getHeight] / 1e6}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      $kept setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $kept setPlacementStatus PLACED
    }
  }
  puts [format "PLACE shared tie cells: %d before, %d removed (%.0f um2), at most %d loads within %d um each" \
    $before $removed $area $::tie_group $::tie_span]
}
