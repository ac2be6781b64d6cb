source flow/setup.tcl
read_db $run_dir/7_route.odb
source $kit_dir/rc.tcl
source flow/fences.tcl
source flow/buffer_chains.tcl
set block [ord::get_db_block]
set_dont_use {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
# Registers keep their size in the ECO. With every unchanged cell locked,
# upsized registers in the packed comparator rows found no site (DPL-0036:
# six u_compare.new_labels registers on R13's layout, seven on R12's), and
# an unlocked legalization moves thousands of cells whose nets must then be
# routed again.
set_dont_use {sg13g2_sdf* sg13g2_df* sg13g2_dlh* sg13g2_dll*}
set ::clock_tree_built 1
read_sdc constraints/hosta_sst.func.sdc
source flow/scan_free.tcl

# EXTRACTED PARASITICS
# The kit's rules, as sign-off extracts them, for both corners. The routed
# database is extracted in a session of its own (flow/extract.tcl): on R12's
# layout an extraction in this session rewrote the wires of 2,442 nets into
# paths that the router's reader took for diagonals, and the ECO's detailed
# route stopped on DRT-1010.
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one (the C_UNIT of its parasitics files); in R13 the
# ECO read the nominal extraction at both and saw -1.886 ns of setup where
# sign-off read -2.491 ns on the same wires. Each corner reads a copy whose
# C_UNIT carries that factor.
proc corner_spef {spef corner factor} {
  set copy [file rootname $spef]_$corner.spef
  set in [open $spef]
  set out [open $copy w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      puts $out "*C_UNIT $factor PF"
      set found 1
      break
    }
    puts $out $line
  }
  if {!$found} {
    error "no *C_UNIT 1 PF line in the header of $spef"
  }
  fcopy $in $out
  close $in
  close $out
  return $copy
}
proc read_extracted {spef} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    read_spef -corner $corner [corner_spef $spef $corner $factor]
  }
}

proc eco_figures {stage} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  # Counted from the database, because the timer's own fanout count crashed
  # on this design.
  set fanout 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 8} {
      incr fanout
    }
  }
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, fanout %d" \
    $stage $setup $hold $slew $capacitance $fanout]
  return [expr {$setup < 0 || $hold < 0 || $slew + $capacitance + $fanout > 0}]
}

set ::env(EXTRACT_DB) $run_dir/7_route.odb
set ::env(EXTRACT_SPEF) $run_dir/eco_before.spef
exec openroad -no_init -exit flow/extract.tcl > $run_dir/7_eco_extract.log 2>@1
read_extracted $run_dir/eco_before.spef
set needed [eco_figures "routed"]

# An ECO fixes the last violations of a routed layout. On one whose detailed
# route did not converge the router would redo the whole block, so the
# database is passed on unchanged and the misses stay listed.
set channel [open $run_dir/7_route_drc.rpt]
set route_markers [regexp -all {violation type} [read $channel]]
close $channel
if {$route_markers > 3000} {
  puts "ECO skipped: $route_markers router markers, detailed routing did not converge"
  write_db $run_dir/7_eco.odb
  exit
}

# MACRO CLOCK LEADS
# Each macro pair must lead its capture registers by 0.3 to 0.6 ns on the
# routed wires. A pair out of the window loses or gains delay cells by the
# size of its miss, one cell being about 0.15 ns, and the changed clock nets
# are routed again below.
source flow/macro_lead.tcl
set lead_changes {}
foreach inst [$block getInsts] {
  if {![regexp {^clk_core_macro_([a-z]+_[a-z]+)_driver$} [$inst getName] -> pair]} {
    continue
  }
  set macros {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros [[$iterm getInst] getName]
    }
  }
  set offsets [capture_offset [lsort -unique $macros]]
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  puts [format "ECO macro lead %s: %.3f to %.3f ns" $pair $low $high]
  if {$low < 0.3} {
    lappend lead_changes $pair $inst [expr {-int(ceil((0.3 - $low) / 0.15))}]
  } elseif {$high > 0.6} {
    lappend lead_changes $pair $inst [expr {int(ceil(($high - 0.6) / 0.15))}]
  }
}
if {[llength $lead_changes] > 0} {
  set needed 1
}

# REPAIR ON THE ROUTED DATABASE
# Every net whose pins change, or whose cells move, loses its wires and is
# routed again, and the router then checks the whole block.
if {$needed} {
  # Every net's pins, and every cell's master and place, before the repair
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    return [lsort $pins]
  }
  set before {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set before [$net getName] [net_pins $net]
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  foreach {pair buffer change} $lead_changes {
    for {set step 0} {$step < abs($change)} {incr step} {
      set driver [[lindex [lmap iterm [[[$buffer findITerm A] getNet] getITerms] \
        {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
      if {$change < 0 && [string match clk_core_macro_${pair}_delay* [$driver getName]]} {
        remove_delay $block [$driver getName]
      } elseif {$change > 0} {
        insert_delay $block $pair $buffer sg13g2_dlygate4sd1_1
      }
    }
    puts "ECO macro lead $pair: [expr {$change < 0 ? "removed" : "added"}] up to [expr {abs($change)}] delay cells"
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.02 -max_passes 2000
  remove_buffer_chains
  repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5

  # New and resized cells. A cell that legalization moves changes its nets'
  # pins, so those nets are routed again below.
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend moved $inst
    }
  }
  adopt_new_cells seam
  # Only new and resized cells move where they can: every other cell is
  # locked for the legalization. In R13 an unlocked legalization moved
  # cells by 4,502 um in all (up to 107 um), each moved cell's nets lost
  # their wires, and the ECO's detailed route then had 34,168 markers at 60%
  # of its first pass. Where locked neighbours leave a resized cell no site
  # (DPL-0036 on R12's layout), the cells are unlocked and legalized as
  # before.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0
        && [dict exists $masters [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set legal [catch {detailed_placement -max_displacement {2000 400}} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$legal != 0} {
    puts "ECO legalization with unchanged cells locked failed ($message), legalizing all cells"
    legalize_new_cells
  } else {
    puts "ECO legalized [llength $moved] new or resized cells with [llength $locked] cells locked"
  }

  # A net is routed again when its pins, or the master or place of a cell on
  # it, changed. Pin swaps and removed buffers change a net without adding a
  # cell, and a wire left to them ended off its pins (DRT-1010).
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      lappend touched $net
    }
  }
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO [llength $moved] new or resized cells, [llength $touched] nets routed again"

  # The router's reader pairs the start of a path with the point after a
  # turn when that point carries an extension, and then stops on a diagonal
  # that the database does not hold (DRT-1010). Every wire with such a turn,
  # or with a diagonal, is removed too.
  set diagonal 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set previous {}
    set direction ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set previous {}
        set direction ""
        continue
      }
      if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$decoder getPoint] x y
      if {$previous ne ""} {
        lassign $previous previous_x previous_y
        set step [expr {$x == $previous_x ? "vertical" : "horizontal"}]
        if {($x != $previous_x && $y != $previous_y)
            || ($direction ne "" && $step ne $direction && $opcode == $odb::dbWireDecoder_POINT_EXT)} {
          odb::dbWire_destroy $wire
          incr diagonal
          break
        }
        set direction $step
      }
      set previous [list $x $y]
    }
  }
  puts "ECO $diagonal more nets with a diagonal or an extended turn routed again"
  # GUIDES FOR THE NETS ROUTED AGAIN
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
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set margin 7200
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
  set pin_guided 0
  set box_guided 0
  foreach net $touched {
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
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
          lassign $nearest g0 h0 g1 h1
          set box [list [expr {min([lindex $box 0], $g0)}] [expr {min([lindex $box 1], $h0)}] \
            [expr {max([lindex $box 2], $g1)}] [expr {max([lindex $box 3], $h1)}]]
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
  puts "ECO guides: $pin_guided touched nets keep theirs with one more at each pin, $box_guided new nets get the box of their pins"
  set_thread_count 14
  # A router stop leaves wires removed, so the routed database is passed
  # on unchanged and the stop is reported.
  if {[catch {detailed_route -output_drc $run_dir/7_eco_drc.rpt -verbose 1} message]} {
    puts "ECO failed: detailed route stopped ($message), the routed database is passed on without the repair"
    file copy -force $run_dir/7_route.odb $run_dir/7_eco.odb
    exit
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $run_dir/eco_after.spef
  read_extracted $run_dir/eco_after.spef
  eco_figures "after repair"
}

puts "ECO antenna violations [check_antennas -report_file $run_dir/eco_antenna.rpt]"
write_db $run_dir/7_eco.odb
