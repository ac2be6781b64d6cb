source flow/setup.tcl
# ECO ROUNDS
# The stage runs twice: round 1 on the route stage's database (7_eco), and
# round 2 on round 1's repaired database (7_eco2), which repairs what round
# 1's new wires leave, read from their extraction. On R24's ECO the sizer
# ended at +0.024 ns on its estimates and the repaired layout extracted at
# -0.324 ns, with 8 slew and 5 capacitance pins left at the slow corner.
# Round 2 runs only on a layout that round 1 repaired and routed clean: on
# any other it would redo round 1's work on the same database. Each round
# writes its outcome to its .status file.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 1} {
  set in 7_route
  set out 7_eco
  set aux eco
} elseif {$eco_round == 2} {
  set in 7_eco
  set out 7_eco2
  set aux eco2
} else {
  error "ECO_ROUND $eco_round: rounds are 1 and 2"
}
# Diodes of round 2 take names of their own.
set diode_suffix [expr {$eco_round == 1 ? "" : "_R$eco_round"}]
proc eco_status {status} {
  set channel [open $::run_dir/$::out.status w]
  puts $channel $status
  close $channel
  puts "ECO round $::eco_round: $status"
}
if {$eco_round == 2} {
  set channel [open $run_dir/7_eco.status]
  set first [string trim [read $channel]]
  close $channel
  if {$first ne "repaired"} {
    file copy -force $run_dir/7_eco.odb $run_dir/7_eco2.odb
    eco_status "passed on: round 1 ended $first"
    exit
  }
}
read_db $run_dir/$in.odb
source $kit_dir/rc.tcl
source flow/fences.tcl
source flow/buffer_chains.tcl
source flow/reroute.tcl
source flow/diodes.tcl
source flow/long_nets.tcl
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

file delete -force $run_dir/${aux}_after.spef
set ::env(EXTRACT_DB) $run_dir/$in.odb
set ::env(EXTRACT_SPEF) $run_dir/${aux}_before.spef
exec openroad -no_init -exit flow/extract.tcl > $run_dir/${out}_extract.log 2>@1
read_extracted $run_dir/${aux}_before.spef
set needed [eco_figures "routed"]

# An ECO fixes the last violations of a routed layout. On one whose detailed
# route did not converge the router would redo the whole block, so the
# database is passed on unchanged and the misses stay listed.
set channel [open $run_dir/${in}_drc.rpt]
set route_markers [regexp -all {violation type} [read $channel]]
close $channel
if {$route_markers > 3000} {
  puts "ECO skipped: $route_markers router markers, detailed routing did not converge"
  write_db $run_dir/$out.odb
  eco_status "skipped: $route_markers router markers on its input"
  exit
}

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

# CLOCK TREE NETS ROUTED ROUND THE MACROS
# The tree builder pairs branch points without regard to the macros, and a
# tree net whose pins lie on both sides of a macro row is routed round the
# row's end, since the macros take Metal1 to Metal4 and Metal5 over them is
# closed to signals (flow/pdn.tcl). On R24's route-stage layout 14 register
# tree nets of 220 to 380 um half perimeter were routed 590 to 1,420 um,
# and the latest register sat behind four of them: 2.809 ns of insertion
# against the specification's 2.7 ns. Each such net with a driver below
# sg13g2_buf_16 gets that size: with the ten sg13g2_buf_8 of R24's list
# upsized on the same extracted wires, the latest register came 0.243 ns
# earlier (2.809 to 2.566 ns) and u_resolve.m_axis_blob_tdata[48]_reg,
# the port register that set the port skew, 0.226 ns. The cells are
# resized before the macro leads are measured and before the repair below,
# which then sees the new arrivals.
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set length 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
      continue
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {$previous ne ""} {
      lassign $previous previous_x previous_y
      set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous [list $x $y]
  }
  return [ord::dbu_to_microns $length]
}
set detour_fixes {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size] || $size >= 16} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set length [routed_length $net]
  if {$length > 400 && $length > 2.0 * $span} {
    lappend detour_fixes $inst
    puts [format "ECO clock detour: %s (%s) routed %.0f um over a half perimeter of %.0f um, to sg13g2_buf_16" [$inst getName] [[$inst getMaster] getName] $length $span]
  }
}
# Resized here, ahead of the macro leads below, which are measured to the
# registers that these nets clock.
foreach inst $detour_fixes {
  $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
}
if {[llength $detour_fixes] > 0} {
  set needed 1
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

# PORT REGISTERS BEHIND A DETOURED BRANCH
# Sign-off holds every register on a path to or from a clk_core data port
# (the s_axis and m_axis ports; the cfg ports are clocked by clk_cfg) within
# 0.5 ns of the mean register arrival at every corner. On R25f's layout two
# resolver output registers read 0.568 ns at slow: their leaf buffers,
# clkbuf_leaf_210 and _211 at (1560, 675) um, hang on a tree net whose
# driver the tree builder put at y = 922 um, 250 um above them, and arrived
# 0.29 ns after the registers of the leaves beside them, which hang on
# clknet_6_60 from (1533, 684) um. A leaf buffer that clocks a port
# register later than 0.4 ns after the mean (0.1 ns inside the limit, for
# the wires that the ECO routes again) is moved onto another tree net of its
# register tree within 150 um of it, with fewer than eight loads, whose own
# leaves' registers arrive within 0.35 ns of the mean (the leaf's load
# makes them a little later); of those, the one whose driver lies nearest. A register's arrival is the capture clock delay
# of its hold check at the slow corner, which carries the late derate, as
# sign-off reads it.
proc register_arrivals {} {
  set arrivals {}
  foreach path_end [sta::find_timing_paths -to [all_registers -data_pins] -path_delay min -corner slow \
      -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[[$path_end path] pin] instance]
    if {$inst ne "NULL" && [get_name [$path_end target_clk]] eq "clk_core"} {
      dict set arrivals [get_full_name $inst] [expr {1e9 * [$path_end target_clk_delay]}]
    }
  }
  return $arrivals
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
}
set arrivals [register_arrivals]
if {[dict size $arrivals] == 0} {
  error "no clk_core register arrivals read"
}
set mean_arrival [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set data_ports [get_ports -quiet *_axis_*]
if {[llength $data_ports] == 0} {
  error "no clk_core data ports found"
}
set port_registers {}
foreach path_end [sta::find_timing_paths -from [all_inputs] -to [all_registers -data_pins] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  set pins [[$path_end path] pins]
  if {[string match *_axis_* [get_full_name [lindex $pins end]]]} {
    dict set port_registers [get_full_name [[lindex $pins 0] instance]] 1
  }
}
foreach path_end [sta::find_timing_paths -to [get_ports *_axis_*] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1] {
  set start [[lindex [[$path_end path] pins] end] instance]
  if {$start ne "NULL"} {
    dict set port_registers [get_full_name $start] 1
  }
}
puts [format "ECO port registers: %d, clk_core register mean arrival %.3f ns at slow" [dict size $port_registers] $mean_arrival]
set late_leaves {}
foreach name [dict keys $port_registers] {
  if {![dict exists $arrivals $name] || [dict get $arrivals $name] - $mean_arrival <= 0.4} {
    continue
  }
  set register [sta::sta_to_db_inst [get_cells $name]]
  set leaf [net_driver [[$register findITerm CLK] getNet]]
  if {$leaf eq "NULL" || ![string match clkbuf_leaf_* [$leaf getName]]} {
    puts [format "ECO port register %s at %.3f ns: no leaf buffer to move" $name [dict get $arrivals $name]]
    continue
  }
  puts [format "ECO port register %s at %.3f ns (%.3f over the mean), leaf %s" $name [dict get $arrivals $name] \
    [expr {[dict get $arrivals $name] - $mean_arrival}] [$leaf getName]]
  dict set late_leaves [$leaf getName] $leaf
}
set leaf_moves {}
foreach leaf [dict values $late_leaves] {
  set parent [[$leaf findITerm A] getNet]
  if {![regexp {_(clk_core[a-z_]*)$} [$parent getName] -> tree]} {
    continue
  }
  lassign [$leaf getLocation] leaf_x leaf_y
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {$net eq $parent || [$net getSigType] ne "CLOCK" || ![string match *_$tree [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set loads [net_loads $net]
    if {[llength $loads] == 0 || [llength $loads] >= 8} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
    if {$distance > 150 || ($best ne "" && $distance >= $best_distance)} {
      continue
    }
    # Its loads must be leaf buffers; their registers give the arrival.
    set below {}
    foreach load $loads {
      if {![string match clkbuf_leaf_* [$load getName]]} {
        set below {}
        break
      }
      foreach sink [net_loads [[$load findITerm X] getNet]] {
        set sink_name [$sink getName]
        if {[dict exists $arrivals $sink_name]} {
          lappend below [dict get $arrivals $sink_name]
        }
      }
    }
    if {[llength $below] == 0} {
      continue
    }
    set expected [expr {[tcl::mathop::+ {*}$below] / [llength $below]}]
    if {$expected - $mean_arrival <= 0.35} {
      set best $net
      set best_distance $distance
      set best_expected $expected
    }
  }
  if {$best eq ""} {
    puts "ECO port leaf [$leaf getName]: no tree net within 150 um to move it to"
    continue
  }
  set a [$leaf findITerm A]
  $a disconnect
  $a connect $best
  lappend leaf_moves [$leaf getName]
  puts [format "ECO port leaf %s moved from %s to %s (driver %.0f um away, its registers at %.3f ns)" \
    [$leaf getName] [$parent getName] [$best getName] $best_distance $best_expected]
}
if {[llength $leaf_moves] > 0} {
  set needed 1
}

# ANTENNAS
# Violations left by the route stage get a diode each in the repair below
# (flow/diodes.tcl), and those that the ECO's own routing leaves get one
# more round after it.
set antennas [check_antennas -report_file $run_dir/${aux}_antenna_before.rpt]
puts "ECO antenna violations before the repair $antennas"
if {$antennas > 0} {
  set needed 1
}

# CLOCK SLEW
# Clock drivers over the specification's 150 ps at typical on the extracted
# wires (flow/clock_slew.tcl). A clock gate clone is split once more across
# the longer side of its registers' box, since sg13g2_slgcp_1 has no larger
# size. On R23's route-stage layout one clone of six registers in a 54 um
# box read 158 ps. A tree buffer is upsized.
set ::env(CHECK_DB) $run_dir/$in.odb
set ::env(CHECK_SPEF) $run_dir/${aux}_before.spef
set ::env(CHECK_OUT) $run_dir/${aux}_clock_slew.txt
set ::env(CLOCK_SLEW_LIMIT) 0.150
exec openroad -no_init -exit flow/clock_slew.tcl > $run_dir/${out}_clock_slew.log 2>@1
set clock_fixes {}
set channel [open $run_dir/${aux}_clock_slew.txt]
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line driver slew
  set inst [$block findInst $driver]
  if {$inst eq "NULL"} {
    error "clock driver $driver of the slew list is not in the database"
  }
  lappend clock_fixes $inst
  puts [format "ECO clock slew: %s (%s) %.1f ps at typical" $driver [[$inst getMaster] getName] [expr {$slew * 1000}]]
}
close $channel
if {[llength $clock_fixes] > 0} {
  set needed 1
}

# A clock driver over the slew limit at the largest size gets a twin on the
# same input, which takes the half of its loads farther from it. On R41's
# layout clkbuf_6_38__f_clk_core_regs (sg13g2_buf_16) reached 166 ps at
# typical on two loads 240 um south of it.
proc split_clock_driver {driver inputs output} {
  set block [ord::get_db_block]
  set out [[$driver findITerm $output] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  lassign [$driver getLocation] driver_x driver_y
  set centres {}
  set distances {}
  foreach group $groups {
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    lappend centres [list $x $y]
    lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  }
  set far [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]

  set number 0
  while {[$block findInst "[$driver getName]_split$number"] ne "NULL"} {
    incr number
  }
  set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$number"]
  foreach pin $inputs {
    [$clone findITerm $pin] connect [[$driver findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[$out getName]_split$number"]
  $net setSigType [$out getSigType]
  [$clone findITerm $output] connect $net
  foreach load [lindex $groups $far] {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  $clone setLocation {*}[lindex $centres $far]
  $clone setPlacementStatus PLACED
  if {[$driver getGroup] ne "NULL"} {
    [$driver getGroup] addInst $clone
  }
  return 1
}

# REPAIR ON THE ROUTED DATABASE
# Every net whose pins change, or whose cells move, loses its wires and is
# routed again, and the router then checks the whole block.
if {$needed} {
  remove_fillers
  foreach inst $clock_fixes {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      if {[split_clock_driver $inst {CLK GATE SCE} GCLK]} {
        puts "ECO clock slew: [$inst getName] split in two"
      }
    } elseif {[regexp {^sg13g2_buf_(\d+)$} $master -> size] && $size < 16} {
      set larger [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
      $inst swapMaster $larger
      puts "ECO clock slew: [$inst getName] $master to [$larger getName]"
    } elseif {$master eq "sg13g2_buf_16"} {
      if {[split_clock_driver $inst A X]} {
        puts "ECO clock slew: [$inst getName] split in two"
      }
    } else {
      puts "ECO clock slew: [$inst getName] ($master) left as it is"
    }
  }
  if {$antennas > 0} {
    puts "ECO [insert_diodes $run_dir/${aux}_antenna_before.rpt ANTENNA_ECO$diode_suffix] diodes for the route stage's antenna violations"
  }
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
  # The nets of new buffers have no extracted wires, and the sizer would
  # take them as bare pins. On R23's repaired layout a new sg13g2_buf_1 of
  # repair_design drove 0.217 pF at 1.37 ns on the worst path, and setup
  # read -1.038 ns where the sizer had ended at -0.019 ns. Each new net
  # gets a wire load from its pins' half perimeter, 1.4 times longer when
  # routed, at 0.19 fF/um (the Metal2 to Metal5 fit of R22's extraction)
  # and sign-off's slow factor of 1.12.
  proc load_new_nets {} {
    set loaded 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND} || [dict exists $::before [$net getName]]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] < 2} {
        continue
      }
      set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      set sta_net [get_nets -quiet [$net getName]]
      if {[llength $sta_net] != 1} {
        error "new net [$net getName] not found by the timer"
      }
      set_load -wire_load [expr {$span * 1.4 * 0.19e-3 * 1.12}] $sta_net
      incr loaded
    }
    puts "ECO wire loads on $loaded new nets"
  }
  # PIN-ACCESS HOT SPOTS LEFT ALONE
  # Where pin access is tightest, a net that the ECO routes again for a
  # change elsewhere on it can find no clean way back to its pins. The
  # union queue's packed sg13g2_a22oi_1 rows held the detailed route's last
  # marker in R22 and R24 on the placement of de89a5e's netlist, and the
  # ECO's last markers in R24, R24b and a trial on R24's layout, each
  # between two nets that the ECO had routed again for a change elsewhere
  # on them; neither marker rounds nor moved cells cleared them. A hot spot
  # is a place where a router left a marker: the detailed route's last
  # markers, the points of flow/eco_hot_spots.txt (markers that an ECO left
  # on the current placement), and, on a retry, the markers that the failed
  # attempt left (ECO_RETRY, see the Makefile). The detailed route's last
  # markers stay hot spots after the route stage has cleared them: on R41's
  # layout a round without them (R42) counted 1,694 markers after pass 6,
  # against 890 with them (R41e). Every signal net with a pin
  # on a cell within 10 um of a hot spot is left as it was: the repair's
  # changes on it are undone below, so that none of them is routed again.
  # The reach was 30 um at first. On R25's route-stage layout it held 1,619
  # nets, many of them only through one far load of a fanout buffer (the
  # worst path's cells lay 100 um and more from every hot spot), and setup
  # read -1.812 ns after the undo where the sizer had ended at +0.022 ns.
  # With 15 um it held 774 nets (-1.392 ns after the undo), and with 10 um
  # 506 nets (-1.197 ns); round 1 with 10 um routed clean and extracted at
  # -0.913 ns against -1.427 ns with 30 um, with hold, slew and capacitance
  # as before (trials with this script on a copy of that layout).
  set hot_boxes {}
  # ECO_HOT_REACH sets the reach in um for a trial on a copy of a layout.
  set hot_reach [expr {[info exists ::env(ECO_HOT_REACH)] ? $::env(ECO_HOT_REACH) : 10.0}]
  set grow [ord::microns_to_dbu $hot_reach]
  proc hot_spot_markers {report grow} {
    set boxes {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $grow}] [expr {[ord::microns_to_dbu $y0] - $grow}] \
          [expr {[ord::microns_to_dbu $x1] + $grow}] [expr {[ord::microns_to_dbu $y1] + $grow}]]
      } elseif {[string match "*bbox*" $line]} {
        close $channel
        error "unread marker line in $report: $line"
      }
    }
    close $channel
    return $boxes
  }
  lappend hot_boxes {*}[hot_spot_markers $run_dir/7_1_droute_drc.rpt $grow]
  # ECO_HOT_LIST names another list for a trial on a copy of a layout.
  set hot_list [expr {[info exists ::env(ECO_HOT_LIST)] ? $::env(ECO_HOT_LIST) : "flow/eco_hot_spots.txt"}]
  set channel [open $hot_list]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^\s*([0-9.]+)\s+([0-9.]+)\s} $line -> x y]} {
      close $channel
      error "unread line in $hot_list: $line"
    }
    lappend hot_boxes [list [expr {[ord::microns_to_dbu $x] - $grow}] [expr {[ord::microns_to_dbu $y] - $grow}] \
      [expr {[ord::microns_to_dbu $x] + $grow}] [expr {[ord::microns_to_dbu $y] + $grow}]]
  }
  close $channel
  if {[info exists ::env(ECO_RETRY)]} {
    lappend hot_boxes {*}[hot_spot_markers $run_dir/${out}_retry_drc.rpt $grow]
  }
  set hot_nets {}
  if {[llength $hot_boxes] > 0} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach hot $hot_boxes {
        lassign $hot x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
              dict set hot_nets [$net getName] 1
            }
          }
          break
        }
      }
    }
  }
  puts "ECO hot spots: [llength $hot_boxes], [dict size $hot_nets] nets with a pin within $hot_reach um of them"
  # The repair runs freely, and its changes on the hot spots' nets are
  # undone after it. Do-not-touch nets and cells stopped the resizer on
  # R25e's layout: repair_design on RSZ-3006 (a buffer for the scan enable
  # of a hot spot's register, whose cell was do-not-touch) and, with the
  # nets alone do-not-touch, repair_timing on ODB-0372 (a rebuffered driver
  # whose net reached a hot spot's net). Pin swaps, gate clones and buffer
  # removal are left out of the setup repair, since they cannot be undone
  # by resizing back or by taking new buffers out. A repair that stops
  # passes the routed database on, and the stop is reported.
  if {[catch {
    repair_design -slew_margin 10 -cap_margin 10
    load_new_nets
    repair_timing -setup -setup_margin 0.02 -max_passes 2000 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    remove_buffer_chains
    load_new_nets
    repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5
  } message]} {
    puts "ECO failed: the repair stopped ($message), the routed database is passed on without the repair"
    file copy -force $run_dir/$in.odb $run_dir/$out.odb
    eco_status "failed: repair stopped"
    exit
  }
  eco_figures "repaired, on estimates for the new nets"

  # UNDO ON THE HOT SPOTS' NETS
  # A hot net whose pins changed gets back its cells' masters, and loses
  # the new buffers on it, which remove_buffers takes out and whose loads
  # it puts back on the hot net, their input; a buffer behind a removed one
  # comes onto the hot net and goes in the next pass.
  proc changed_hot_nets {} {
    set changed {}
    foreach name [dict keys $::hot_nets] {
      set net [$::block findNet $name]
      if {$net eq "NULL" || [net_pins $net] ne [dict get $::before $name]} {
        lappend changed $name
      }
    }
    return $changed
  }
  set changed [changed_hot_nets]
  set changed_first [llength $changed]
  set resized_back 0
  set buffers_out 0
  for {set pass 0} {$pass < 10 && [llength $changed] > 0} {incr pass} {
    set new_buffers {}
    foreach name $changed {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {![dict exists $masters $inst_name]} {
          if {[[$inst getMaster] getType] eq "CORE" && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
            dict set new_buffers $inst_name 1
          }
        } elseif {[dict get $masters $inst_name] ne [[$inst getMaster] getName]} {
          $inst swapMaster [[ord::get_db] findMaster [dict get $masters $inst_name]]
          incr resized_back
        }
      }
    }
    if {[dict size $new_buffers] == 0} {
      break
    }
    remove_buffers {*}[dict keys $new_buffers]
    incr buffers_out [dict size $new_buffers]
    set changed [changed_hot_nets]
  }
  set changed [changed_hot_nets]
  puts "ECO hot spots: $changed_first of their nets changed by the repair; $resized_back cells resized back and $buffers_out new buffers taken out; [llength $changed] nets still changed ([lrange $changed 0 9])"
  eco_figures "after the undo, on estimates for the new nets"

  # LONG NETS (flow/long_nets.tcl)
  # Nets over their slew or capacitance limit on the extracted wires that
  # the repair left, each split by a buffer kept 20 um beyond the hot
  # spots' reach.
  set long_buffers [split_long_nets $hot_nets $before $hot_boxes 20.0]
  puts "ECO long nets: [llength $long_buffers] split"
  if {[llength $long_buffers] > 0} {
    load_new_nets
    eco_figures "after the long-net split, on estimates for the new nets"
  }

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
  # Only new and resized cells move; every other cell is locked
  # (flow/reroute.tcl).
  legalize_locked $moved ECO
  if {[catch {check_placement -verbose} message]} {
    puts "ECO failed: the legalized placement does not pass its check ($message), the routed database is passed on without the repair"
    file copy -force $run_dir/$in.odb $run_dir/$out.odb
    eco_status "failed"
    exit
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
  puts "ECO [llength $moved] new or resized cells, [llength $touched] nets routed again"
  puts "ECO hot spots: [llength [lmap net $touched {expr {[dict exists $hot_nets [$net getName]] ? $net : [continue]}}]] of their nets routed again"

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
  # GUIDES OF THE NEW NETS
  # A net behind a new buffer gets the old guides of the net that feeds the
  # buffer, that is the corridor that global route found for the net that
  # the repair split. With the box of its pins instead, on R16's layout the
  # nets behind repair_design's long-wire buffers (up to 570 um from their
  # loads) were routed straight across the seam bank macros: 1,439 Metal4
  # shorts after the ECO router's pass 3, 639 of them with the macros'
  # obstructions and 655 with their supply pins, stuck from pass 3 on.
  proc driver_inputs {net} {
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
      }
    }
    return $inputs
  }
  set orphans [lmap net $touched {expr {[llength [$net getGuides]] == 0 ? $net : [continue]}}]
  set inherited 0
  for {set round 0} {$round < 20 && [llength $orphans] > 0} {incr round} {
    set left {}
    foreach net $orphans {
      set parent ""
      foreach input [driver_inputs $net] {
        if {[llength [$input getGuides]] > 0} {
          set parent $input
          break
        }
      }
      if {$parent eq ""} {
        lappend left $net
        continue
      }
      foreach guide [$parent getGuides] {
        odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
      }
      incr inherited
    }
    if {[llength $left] == [llength $orphans]} {
      break
    }
    set orphans $left
  }
  puts "ECO guides: $inherited new nets take the guides of the net that feeds their driver"

  # GUIDES FOR THE NETS ROUTED AGAIN (flow/reroute.tcl)
  lassign [reroute_nets $touched] pin_guided box_guided
  puts "ECO guides: $pin_guided touched nets keep theirs with one more at each pin, $box_guided new nets get the box of their pins"
  # ECO_THREADS sets the router's thread count for a trial beside another
  # run; the stage pins 14.
  set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 14}]
  # The router's passes are bounded. On R19's layout the ECO's router, run
  # to its default of 64 passes, counted 13,070, 2,849, 2,525, 950, 591,
  # 418, 281, 143, 125, 103, 87 and 79 markers after passes 0 to 11 at 4 to
  # 13 minutes a pass, and had not ended when its session did: by pass 11
  # the count falls by about a tenth a pass. The markers left after pass 12
  # go to the marker rounds below, which route again only the nets that hold
  # them (R19's route stage: 217 markers to 0 in four passes).
  # A router stop leaves wires removed, so the routed database is passed
  # on unchanged and the stop is reported.
  if {[catch {detailed_route -output_drc $run_dir/${out}_drc.rpt -verbose 1 -droute_end_iter 12} message]} {
    puts "ECO failed: detailed route stopped ($message), the routed database is passed on without the repair"
    file copy -force $run_dir/$in.odb $run_dir/$out.odb
    eco_status "failed"
    exit
  }
  # Up to four rounds for the nets that hold the last markers, as in the
  # route stage (flow/reroute.tcl), while no more than 400 are left and each
  # round leaves fewer than the one before.
  proc eco_markers {report} {
    set channel [open $report]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
  }
  set markers [eco_markers $run_dir/${out}_drc.rpt]
  puts "ECO markers after the bounded router: $markers"
  set marker_rounds 0
  set previous -1
  while {$marker_rounds < 4 && $markers > 0 && $markers <= 400
         && ($previous < 0 || $markers < $previous)} {
    incr marker_rounds
    set previous $markers
    if {[catch {marker_round $run_dir/${out}_drc.rpt ECO} message]} {
      puts "ECO failed: detailed route stopped in marker round $marker_rounds ($message), the routed database is passed on without the repair"
      file copy -force $run_dir/$in.odb $run_dir/$out.odb
      eco_status "failed"
      exit
    }
    set markers [eco_markers $run_dir/${out}_drc.rpt]
    puts "ECO markers after marker round $marker_rounds: $markers"
  }
  puts "ECO marker rounds $marker_rounds"
  # Cells under the last markers are not moved: R24b's cell round moved
  # the seven cells under R24's two markers and ended its 30 passes at four.
  # A retry leaves the hot spots of the failed attempt alone instead.
  # Up to three diode rounds for the antenna violations that the ECO's
  # routing left, while the router leaves no marker, each with its router
  # bounded as a marker round's; the route stage also takes three. In
  # R26c's round 2 one round left u_gate_clone4_split0/SCE (a clock gate
  # that the ECO split) at a Metal3 ratio of 961.5 against 200: the router
  # joined the diode to the gate's net only on Metal4. On a copy of that
  # layout two more rounds (a diode each, the net routed again) cleared it.
  set antenna_round 0
  while {$markers == 0 && $antenna_round < 3
         && [check_antennas -report_file $run_dir/${aux}_antenna.rpt] > 0} {
    incr antenna_round
    set prefix ANTENNA_ECO2$diode_suffix
    if {$antenna_round > 1} {
      append prefix _A$antenna_round
    }
    if {[catch {diode_round $run_dir/${aux}_antenna.rpt $prefix ECO $run_dir/${out}_drc.rpt 30} message]} {
      puts "ECO failed: detailed route stopped in antenna round $antenna_round ($message), the routed database is passed on without the repair"
      file copy -force $run_dir/$in.odb $run_dir/$out.odb
      eco_status "failed"
      exit
    }
    set markers [eco_markers $run_dir/${out}_drc.rpt]
    puts "ECO markers after antenna round $antenna_round: $markers"
  }
  puts "ECO antenna rounds $antenna_round"
  # A layout with router markers left is not passed on: the repaired
  # database is kept beside it for its figures, the route stage's clean
  # database goes on, and the timing misses stay listed.
  # Extracted in a session of its own, as before the repair: extraction in
  # this session rewrites the wires into a form that the router, and R24's
  # kept layout with markers, could not read again (DRT-1010).
  write_db $run_dir/${out}_repaired.odb
  set ::env(EXTRACT_DB) $run_dir/${out}_repaired.odb
  set ::env(EXTRACT_SPEF) $run_dir/${aux}_after.spef
  exec openroad -no_init -exit flow/extract.tcl > $run_dir/${out}_extract_after.log 2>@1
  read_extracted $run_dir/${aux}_after.spef
  eco_figures "after repair"
  if {$markers > 0} {
    file rename -force $run_dir/${out}_repaired.odb $run_dir/${out}_markers.odb
    puts "ECO failed: $markers router markers left after the bounded router and $marker_rounds marker rounds, the routed database is passed on without the repair (the repaired one is ${out}_markers.odb)"
    file copy -force $run_dir/$in.odb $run_dir/$out.odb
    file copy -force $run_dir/${out}_drc.rpt $run_dir/${out}_retry_drc.rpt
    eco_status "failed: router markers"
    exit
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}

puts "ECO antenna violations [check_antennas -report_file $run_dir/${aux}_antenna.rpt]"
source flow/port_buffers.tcl
report_port_buffers ECO
write_db $run_dir/$out.odb
eco_status [expr {$needed ? "repaired" : "unchanged: nothing to repair"}]

# Clock drivers still over the limit on the repaired wires
if {[file exists $run_dir/${aux}_after.spef]} {
  set ::env(CHECK_DB) $run_dir/$out.odb
  set ::env(CHECK_SPEF) $run_dir/${aux}_after.spef
  set ::env(CHECK_OUT) $run_dir/${aux}_clock_slew_after.txt
  exec openroad -no_init -exit flow/clock_slew.tcl > $run_dir/${out}_clock_slew_after.log 2>@1
  set channel [open $run_dir/${aux}_clock_slew_after.txt]
  puts "ECO clock drivers over [format %.3f [expr {$::env(CLOCK_SLEW_LIMIT) - 0.010}]] ns at typical after the repair: [llength [split [string trim [read $channel]] \n]]"
  close $channel
}
