# LONG NETS SPLIT BY THEIR EXTRACTED LOAD
# The ECO's repair_design reads no estimated parasitics for routed nets
# (EST-0027) and takes a net for as long as its pins' placement suggests.
# On R29's layout wire13533, an sg13g2_buf_1 of global-route repair, drove
# a net routed 2,058 um at 459.3 fF against 300 fF, and its loads saw
# 2.956 ns of slew against 2.507 ns; the ECO left it and six more such nets
# (R29's sign-off: 8 slew and 7 capacitance pins at the slow corner).
#
# split_long_nets reads the violators on the extracted wires and gives each
# such net an sg13g2_buf_8 that drives its far loads (those farther from the
# driver than half the farthest load), placed on the line from the driver
# to the middle of the far loads. A trial of this step on R26c's round-1
# layout, with the buffer halfway, left 1 slew and 1 capacitance pin, but
# three of its buffers landed 10 to 70 um from the west band's hot spot and
# the router left 21 markers there (runs/r29-release.rst). So a place within
# `reach` of a hot spot, or inside a macro's halo, is not taken.
# In R30f, with the buffer halfway and the hot spots avoided, the buffer of
# the seam capture register capture1[119] stood 100 um off its old route in
# the channel below seam bank 1, and the router ran its new net over the
# macro on Metal4 (18 shorts with the macro and its supply pins). The
# buffer now stands 15 um from the driver, toward its far loads, and
# drives the long wire itself: a buf_8 drives the 0.46 pF of R29's longest
# such net well inside its limits. Points 30, 45 and 60 um from the driver
# are tried where one is taken, never beyond halfway, then points 15 and 30
# um from the driver along each axis; a net whose every point is taken is
# left and reported.
#
# Both halves of a split net are routed again over the old net's guides,
# so a net whose guides cross a hot spot is left too.
#
# Nets left out: clock nets, nets with a port, nets that the repair before
# changed (they carry no extracted wires), nets in `skip` (the hot spots'
# nets), nets whose guides cross a hot spot, and nets whose driver is not a
# core cell. Returns the new buffers.
proc long_net_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "long nets: unread violator line: $line"
    }
  }
  return [lsort -unique $pins]
}

proc long_net_point_free {x y reach hot_boxes macro_boxes} {
  foreach box $hot_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $reach && $x < $x1 + $reach && $y > $y0 - $reach && $y < $y1 + $reach} {
      return 0
    }
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

proc split_long_nets {skip before hot_boxes reach_um} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set halo [ord::microns_to_dbu 10.0]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set nets {}
  foreach pin [long_net_violators] {
    if {[string first / $pin] < 0} {
      continue
    }
    # The timer prints names unescaped; the database escapes brackets.
    set slash [string last / $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"
        || [$iterm getNet] eq "NULL"} {
      error "long nets: no net found in the database for the violating pin $pin"
    }
    dict set nets [[$iterm getNet] getName] $pin
  }
  set buffers {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "long nets: net $name of the timer is not in the database"
    }
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      puts "ECO long net $name: clock, supply or port net, left"
      continue
    }
    if {[dict exists $skip $name]} {
      puts "ECO long net $name: a hot spot's net, left"
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      puts "ECO long net $name: changed by the repair, left"
      continue
    }
    set crossing 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach hot $hot_boxes {
        lassign $hot x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set crossing 1
          break
        }
      }
      if {$crossing} {
        break
      }
    }
    if {$crossing} {
      puts "ECO long net $name: its guides cross a hot spot, left"
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $iterm $x $y]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [[[[lindex $driver 0] getInst] getMaster] getType] ne "CORE" || [llength $loads] == 0} {
      puts "ECO long net $name: no core cell drives it, left"
      continue
    }
    lassign $driver driver_iterm dx dy
    set farthest 0
    foreach load $loads {
      set farthest [expr {max($farthest, abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy))}]
    }
    set far {}
    foreach load $loads {
      if {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy) > 0.5 * $farthest} {
        lappend far $load
      }
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
    set place ""
    set span [ord::dbu_to_microns [expr {abs($cx - $dx) + abs($cy - $dy)}]]
    foreach distance {15.0 30.0 45.0 60.0} {
      set t [expr {$span > 0 ? min(0.5, $distance / $span) : 0.0}]
      set x [expr {int($dx + $t * ($cx - $dx))}]
      set y [expr {int($dy + $t * ($cy - $dy))}]
      if {[long_net_point_free $x $y $reach $hot_boxes $macro_boxes]} {
        set place [list $x $y $t]
        break
      }
    }
    # Beside a macro the line runs into its halo: points 15 and 30 um from
    # the driver along each axis are tried next.
    foreach distance {15.0 30.0} {
      if {$place ne ""} {
        break
      }
      set step [ord::microns_to_dbu $distance]
      foreach {ox oy} [list $step 0 -$step 0 0 $step 0 -$step] {
        set x [expr {$dx + $ox}]
        set y [expr {$dy + $oy}]
        if {[long_net_point_free $x $y $reach $hot_boxes $macro_boxes]} {
          set place [list $x $y 0.0]
          break
        }
      }
    }
    if {$place eq ""} {
      puts [format "ECO long net %s: every point from the driver at (%.0f, %.0f) to its far loads at (%.0f, %.0f) um lies within %.0f um of a hot spot or in a macro's halo, left" \
        $name [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] $reach_um]
      continue
    }
    lassign $place x y t
    # The buffer and its net take different names: a Verilog netlist may
    # not declare an instance and a net of one name (with one name for both,
    # T1r1's final netlist did not compile for gate simulation).
    set number 0
    while {[$block findInst "eco_long_buf_$number"] ne "NULL" || [$block findNet "eco_long_net_$number"] ne "NULL"} {
      incr number
    }
    set buffer [odb::dbInst_create $block $master "eco_long_buf_$number"]
    set out [odb::dbNet_create $block "eco_long_net_$number"]
    $out setSigType SIGNAL
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $out
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    puts [format "ECO long net %s (violator %s): %s at %.2f of the way to %d of %d loads, at (%.0f, %.0f) um" \
      $name [dict get $nets $name] [$buffer getName] $t [llength $far] [llength $loads] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $buffers
}
