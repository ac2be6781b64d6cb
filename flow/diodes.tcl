# ANTENNA DIODES ON A ROUTED DATABASE
# One sg13g2_antennanp beside each gate pin that check_antennas reports as
# violated, joined to the pin's net, for the ECO's legalization and router.
# repair_antennas stopped on R16's routed layout when its own legalization
# found no site for one diode (DPL-0036), and the same 31 nets were reported
# after each of its rounds. A diode for a macro pin goes just outside the
# macro's edge nearest to the pin.

# Violated pins of a check_antennas report: a list of {net inst pin}.
proc antenna_violations {report} {
  set channel [open $report]
  set violations {}
  set net ""
  set pin ""
  set counted {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*(VIOLATED)*" $line] && $pin ne "" && ![dict exists $counted $net/$pin]} {
      dict set counted $net/$pin 1
      set slash [string last / $pin]
      lappend violations [list $net [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
    }
  }
  close $channel
  return $violations
}

# Inserts the diodes and returns how many went in. An unreadable line of
# the report, or a net or pin that the database does not hold, is an error.
proc insert_diodes {report prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "no sg13g2_antennanp master"
  }
  set count 0
  foreach violation [antenna_violations $report] {
    lassign $violation net_name inst_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      # The report escapes brackets; the database may not.
      set net [$block findNet [string map {\\ {}} $net_name]]
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "antenna report names $net_name and $inst_name/$pin_name, which the database does not hold"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "antenna report names pin $inst_name/$pin_name, which the database does not hold"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
      set edge [$inst getBBox]
      set step [ord::microns_to_dbu 2.0]
      set distances [list \
        [expr {$x - [$edge xMin]}] [list [expr {[$edge xMin] - $step}] $y] \
        [expr {[$edge xMax] - $x}] [list [expr {[$edge xMax] + $step}] $y] \
        [expr {$y - [$edge yMin]}] [list $x [expr {[$edge yMin] - $step}]] \
        [expr {[$edge yMax] - $y}] [list $x [expr {[$edge yMax] + $step}]]]
      set nearest {}
      set best -1
      foreach {distance point} $distances {
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest $point
        }
      }
      lassign $nearest x y
    }
    incr count
    set diode [odb::dbInst_create $block $master ${prefix}_$count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    # A diode outside its gate's fence is legalized out of the fence. In
    # R22's route stage the diode of u_seam_buffer.g910/A1, a gate in the
    # seam fence, was carried 84 um out of it in each of four rounds.
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $diode
    }
  }
  return $count
}

# DIODES IN THEIR GATES' FENCES
# Each diode of repair_antennas that joins no group goes into the group of
# the nearest gate on its net, so that the legalizer keeps it beside that
# gate, in the seam fence too. Returns how many joined a group.
proc group_diodes_with_gates {} {
  set block [ord::get_db_block]
  set grouped 0
  foreach diode [$block getInsts] {
    if {[[$diode getMaster] getName] ne "sg13g2_antennanp" || [$diode getGroup] ne "NULL"} {
      continue
    }
    set net [[$diode findITerm A] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$diode getLocation] x y
    set nearest ""
    set best -1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      lassign [$inst getLocation] gate_x gate_y
      set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $inst
      }
    }
    if {$nearest ne "" && [$nearest getGroup] ne "NULL"} {
      [$nearest getGroup] addInst $diode
      incr grouped
    }
  }
  return $grouped
}

# One round on a routed database: diodes for the violations of the report,
# legalized with every other cell locked (flow/reroute.tcl), their nets
# routed again, and the router run to its end. Returns the diode count.
# passes, when given, bounds the router's passes (the ECO's rounds); the
# route stage runs the router to its end.
proc diode_round {report prefix tag drc_report {passes {}}} {
  set block [ord::get_db_block]
  set diodes [insert_diodes $report $prefix]
  adopt_new_cells seam
  set moved [legalize_locked [lmap inst [$block getInsts] {
    expr {[string match ${prefix}_* [$inst getName]] ? $inst : [continue]}
  }] $tag]
  set nets {}
  set moved_names [lmap inst $moved {$inst getName}]
  foreach net [remove_stray_diodes 25 $tag] {
    dict set nets $net 1
  }
  set moved {}
  foreach name $moved_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend moved $inst
    }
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
  puts "$tag antenna round: $diodes diodes, [llength $moved] cells new or moved, [dict size $nets] nets routed again"
  if {$passes eq ""} {
    detailed_route -output_drc $drc_report -verbose 1
  } else {
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $passes
  }
  return $diodes
}

# STRAY DIODES
# A diode is of use only beside the pins that it protects. When the
# legalizer finds no site near its pin it can carry a diode far away: in
# R18 and R19 the pre-route diode placer's legalization (DPL-0036, then
# legalize_new_cells) left ANTENNA_55 208 um from its net's other pins,
# across seam bank 1's high macro, and the router's last markers in both
# runs were that net's wires across the macro to it. Every sg13g2_antennanp
# farther than the limit from each other pin of its net is disconnected and
# removed; check_antennas then reports any violation that this leaves.
# Returns the nets that lost a diode.
proc remove_stray_diodes {limit_um tag} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set nets {}
  set removed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set boxes {}
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend boxes [$other getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    set nearest -1
    foreach other $boxes {
      set dx [expr {max(0, max([$other xMin] - $x, $x - [$other xMax]))}]
      set dy [expr {max(0, max([$other yMin] - $y, $y - [$other yMax]))}]
      if {$nearest < 0 || $dx + $dy < $nearest} {
        set nearest [expr {$dx + $dy}]
      }
    }
    if {$nearest < 0 || $nearest > $limit} {
      lappend removed [format "%s (%.0f um, %s)" [$inst getName] [ord::dbu_to_microns $nearest] [$net getName]]
      $iterm disconnect
      odb::dbInst_destroy $inst
      dict set nets $net 1
    }
  }
  puts "$tag removed [llength $removed] diodes farther than $limit_um um from every other pin of their nets: $removed"
  return [dict keys $nets]
}
