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

  # Every net's global-route guides, so that the nets that keep their wires
  # can get them back after the incremental route below.
  proc net_guides {net} {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    return $guides
  }
  set guides_before {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set guides_before [$net getName] [net_guides $net]
    }
  }

  remove_fillers
  global_route -start_incremental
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
  global_route -end_incremental
  # The incremental route also reroutes nets that pass its overflow, and
  # gives them new guides while they keep their routed wires. In R13 the
  # ECO's router then read 388,128 guides where the route stage had read
  # 414,896, and its first pass had not passed 20% after 20 minutes (10% in
  # 4 seconds in an antenna round of the route stage). Each net that keeps
  # its wires gets its old guides back.
  set restored 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL" || ![dict exists $guides_before $name]} {
      continue
    }
    set old [dict get $guides_before $name]
    if {[net_guides $net] eq $old} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $old {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    incr restored
  }
  puts "ECO $restored routed nets got their global-route guides back"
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
