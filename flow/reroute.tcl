# NETS ROUTED AGAIN ON A ROUTED DATABASE
# reroute_nets removes the wires of the given nets and gives each the
# guides that the detailed router needs to route it again, for the ECO stage
# and the route stage's antenna rounds. It returns how many nets kept their
# old guides with one more at each pin, and how many got the box of their
# pins.
#
# No incremental global route: on R13's layout the router, given the
# guides that global_route -end_incremental wrote for the touched nets,
# took 6 min 45 s for the second tenth of its first pass, where the same
# edits with the old guides took 5 min 4 s for the whole pass (6 threads,
# 547 resized cells, 1,503 nets). Guides over the whole box of each
# touched net's pins did no better (12,572 markers at 60% of the first
# pass, as many as a route from scratch): the router's first pass redoes
# every region that an unrouted net's guides cross. So a touched net
# keeps its old guides and gets a guide of one global-route cell around
# each of its pins, on Metal1 to Metal5, reaching to the nearest old guide
# where it meets none; a net without guides (the nets of new cells) gets
# the box of its pins, one cell wider all round.
proc add_guides {net tech die margin boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max([$die xMin], $x0 - $margin)}]
    set y0 [expr {max([$die yMin], $y0 - $margin)}]
    set x1 [expr {min([$die xMax], $x1 + $margin)}]
    set y1 [expr {min([$die yMax], $y1 + $margin)}]
    # Each guide names the layer that its vias lead to, as the global
    # router writes them (Metal5 names itself).
    foreach {layer via_layer} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal5 Metal5 Metal5} {
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $rect 0
    }
  }
}
proc reroute_nets {nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set margin 7200
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set pin_guided 0
  set box_guided 0
  foreach net $nets {
    set boxes {}
    # The pin's own shapes: a macro's whole outline, as this took before,
    # gave a net at a macro pin a guide across the macro.
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] == 0} {
      continue
    }
    if {[llength [$net getGuides]] > 0} {
      # A pin box that meets no old guide is widened to the nearest one,
      # since the router stops on guides that do not connect (DRT-0218).
      set old {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend old [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set joined {}
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $margin}]
        set y0 [expr {$y0 - $margin}]
        set x1 [expr {$x1 + $margin}]
        set y1 [expr {$y1 + $margin}]
        set nearest {}
        set distance -1
        foreach guide $old {
          lassign $guide g0 h0 g1 h1
          set dx [expr {max(0, max($g0 - $x1, $x0 - $g1))}]
          set dy [expr {max(0, max($h0 - $y1, $y0 - $h1))}]
          if {$distance < 0 || $dx + $dy < $distance} {
            set distance [expr {$dx + $dy}]
            set nearest $guide
          }
        }
        if {$distance > 0} {
          # The pin box reaches to the nearest point of that guide, not over
          # the whole guide. On R22's ECO a resized wire buffer that the
          # locked legalization had carried 112 um west took in a Metal3
          # guide of 929 um along the south margin, and the joined box,
          # 943 by 117 um on Metal1 to Metal5, lay over seam bank 0's low
          # macro: the router ran the net across it, 173 of the 244 markers
          # left after the ECO's pass 12.
          lassign $nearest g0 h0 g1 h1
          set near_x [expr {max($g0, min($g1, ([lindex $box 0] + [lindex $box 2]) / 2))}]
          set near_y [expr {max($h0, min($h1, ([lindex $box 1] + [lindex $box 3]) / 2))}]
          set box [list [expr {min([lindex $box 0], $near_x)}] [expr {min([lindex $box 1], $near_y)}] \
            [expr {max([lindex $box 2], $near_x)}] [expr {max([lindex $box 3], $near_y)}]]
        }
        lappend joined $box
      }
      add_guides $net $tech $die $margin $joined
      incr pin_guided
    } else {
      set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
      set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
      set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
      set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
      add_guides $net $tech $die $margin [list [list $x0 $y0 $x1 $y1]]
      incr box_guided
    }
  }
  return [list $pin_guided $box_guided]
}

# LEGALIZATION WITH UNCHANGED CELLS LOCKED
# Only the given new or resized cells move where they can: every other
# placed cell is locked for the legalization. In R13 an unlocked
# legalization moved cells by 4,502 um in all (up to 107 um), each moved
# cell's nets lost their wires, and the ECO's detailed route then had 34,168
# markers at 60% of its first pass. Where locked neighbours leave a cell no
# site (DPL-0036 on R12's layout), every cell is legalized as before.
# After the route stage most cells are FIRM, which the legalizer already
# treats as fixed; the status count before the legalization is printed.
# Returns the given cells and every other cell that moved.
proc legalize_locked {cells {tag ECO}} {
  set block [ord::get_db_block]
  set free {}
  foreach inst $cells {
    dict set free [$inst getName] 1
    # A resized FIRM cell would keep its place over its neighbours: on R23's
    # ECO six upsized cells overlapped the cell beside them, and the router
    # ended on the shorts at their pins.
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  set places {}
  set locked {}
  set status {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set places $name [$inst getLocation]
    dict incr status [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set legal [catch {detailed_placement -max_displacement {2000 400}} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$legal != 0} {
    puts "$tag legalization with unchanged cells locked failed ($message), legalizing all cells"
    legalize_new_cells
  }
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $free $name] || ![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
      lappend moved $inst
    }
  }
  puts "$tag legalized [llength $cells] new or resized cells with [llength $locked] cells locked (placement status before: $status); [llength $moved] cells new or moved"
  return $moved
}

# NETS WITH MARKERS ROUTED AGAIN
# The signal nets that a router's marker report names: a list of nets. A
# net that the database does not hold is an error.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set nets {}
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        # The report escapes brackets; the database may not.
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        close $channel
        error "marker report names net $name, which the database does not hold"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  close $channel
  return [dict keys $nets]
}

# When a router ends with a few markers, the signal nets that hold them
# lose their wires and are routed again inside their guides, with the
# router run to its end. R18's route stage ended with 10 Metal5 shorts,
# all on one seam bank address net whose wire the router had taken out of
# its guides and across a macro; routed again on that layout, the net came
# back to the same 10 markers, and 64 passes took an hour, so a round ends
# after 30 passes. The cause there was the missing Metal5 obstruction over
# the macros (flow/pdn.tcl). Returns the number of nets routed again.
proc marker_round {drc_report tag} {
  set nets [marker_nets $drc_report]
  if {[llength $nets] == 0} {
    return 0
  }
  reroute_nets $nets
  puts "$tag marker round: [llength $nets] nets routed again: [lmap net [lrange $nets 0 9] {$net getName}]"
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 30
  return [llength $nets]
}

# CELLS AT THE LAST MARKERS MOVED
# Markers that a marker round leaves in place sit between the pins of
# packed cells: R24's ECO ended with two Metal2 markers between
# sg13g2_a22oi_1 pins in the union queue's rows, where R22's detailed route
# had left its last markers too, and a marker round on their nets came back
# to the same two. Each cell under a marker, grown by 1 um, is legalized
# again with one free site on both sides, every other cell locked, and
# every net of those cells is routed again. Returns the number of cells.
proc cell_round {drc_report tag} {
  set block [ord::get_db_block]
  set grow [ord::microns_to_dbu 1.0]
  set boxes {}
  set channel [open $drc_report]
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $grow}] [expr {[ord::microns_to_dbu $y0] - $grow}] \
        [expr {[ord::microns_to_dbu $x1] + $grow}] [expr {[ord::microns_to_dbu $y1] + $grow}]]
    } elseif {[string match "*bbox*" $line]} {
      close $channel
      error "unread marker line: $line"
    }
  }
  close $channel
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend cells $inst
        break
      }
    }
  }
  if {[llength $cells] == 0} {
    return 0
  }
  # Database names keep the escaped brackets that the timer's patterns need.
  set names [lmap inst $cells {$inst getName}]
  set_placement_padding -instances $names -left 1 -right 1
  set moved [legalize_locked $cells $tag]
  set_placement_padding -instances $names -left 0 -right 0
  set nets [dict create]
  foreach net [marker_nets $drc_report] {
    dict set nets $net 1
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  reroute_nets [dict keys $nets]
  puts "$tag cell round: [llength $cells] cells at the markers moved ([lmap inst $cells {$inst getName}]), [dict size $nets] nets routed again"
  detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 30
  return [llength $cells]
}
