# Slow corner only
unset -nocomplain ::env(CORNERS)
source flow/setup.tcl
set_thread_count 4
set failures 0

proc verdict {ok name detail} {
  if {$ok} {
    note "PASS $name: $detail"
  } else {
    note "FAIL $name: $detail"
    incr ::failures
  }
}

proc note {line} {
  puts $line
  puts $::report $line
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# INPUTS
set database $::env(CHECK_DB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$run_dir/check_clocks.rpt"}]
foreach file [concat $database $spef] {
  if {![file readable $file]} {
    puts "CLOCKS FAIL: $file can't be read"
    exit 1
  }
}
file mkdir [file dirname $report_file]
set report [open $report_file w]

read_db $database
source $kit_dir/rc.tcl
set ::clock_tree_built 1
read_sdc constraints/hosta_sst.func.sdc
if {$spef ne ""} {
  read_spef $spef
  set parasitics "from $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
note "database $database"
note "parasitics $parasitics, slow corner (1.08 V, 125 C), func mode, 5% OCV"

# A SPEF of another netlist leaves nets without parasitics and the arrivals
# come out early. Only drivers without loads (spare macro outputs, Q_N, the
# tree's dummy loads) may go without.
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set net [[sta::find_pin $name] net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter direction==input]]
        + [llength [get_ports -quiet -of_objects $net]] > 0} {
      lappend missing $name
    }
  }
  set partial -1
  regexp {Found (\d+) partially} $annotation -> partial
  verdict [expr {[llength $missing] == 0 && $partial == 0}] parasitics \
    [string trim "[llength $missing] loaded nets without parasitics and $partial partly annotated in the SPEF [lrange $missing 0 9]"]
}

# SINKS
# Every register, macro and clock gate in this library samples on the rising
# edge of its clock pin, so the rise arrival is the one that counts.
set sinks {}
set clock_pin_of {}
foreach pin [sta::all_registers -clock_pins] {
  if {![[[ord::get_db] findMaster [get_name [[$pin instance] cell]]] isBlock]} {
    dict set sinks [get_full_name $pin] register
    dict set clock_pin_of [get_full_name [$pin instance]] [get_full_name $pin]
  }
}
foreach gate [get_cells -hierarchical -filter is_clock_gate==1] {
  dict set sinks [get_full_name $gate]/CLK gate
}

# The macros' clock pins are listed from the database as well, so that one
# that lost its net still counts as a sink.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {A_CLK B_CLK} {
    if {[$inst findITerm $port] ne "NULL"} {
      dict set sinks [$inst getName]/$port macro
    }
  }
}

# ARRIVALS
# A pin's clock arrival is read from the rise paths stored at its vertex,
# less the time of the clock edge that launched them. Only a propagated
# arrival counts. The late arrival sets the insertion delay, and offsets are
# taken midway between early and late, where the derates cancel.
proc clock_arrivals {pin} {
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return [dict filter $found script {clock times} {expr {[dict size $times] == 2}}]
}

sta::worst_slack_cmd max
set arrival {}
set unclocked {}
foreach {name kind} $sinks {
  set found [clock_arrivals [sta::find_pin $name]]
  dict for {clock times} $found {
    set early [dict get $times min]
    set late [dict get $times max]
    dict set arrival $clock $name [list $kind $late [expr {($early + $late) / 2}]]
  }
  if {[dict size $found] == 0} {
    lappend unclocked "$name ($kind)"
  }
}
verdict [expr {[llength $unclocked] == 0}] arrival \
  [string trim "[llength $unclocked] of [dict size $sinks] clock sinks without a propagated arrival [lrange $unclocked 0 9]"]

# INSERTION AND SKEW
foreach clock {clk_core clk_cfg} {
  if {![dict exists $arrival $clock]} {
    verdict 0 sinks "$clock reaches no sink"
    continue
  }
  set counts {register 0 gate 0 macro 0}
  set registers {}
  set total 0.0
  set worst ""
  set least ""
  dict for {name entry} [dict get $arrival $clock] {
    lassign $entry kind late
    dict incr counts $kind
    set total [expr {$total + $late}]
    if {$worst eq "" || $late > [lindex $worst 1]} {
      set worst [list $name $late]
    }
    if {$least eq "" || $late < [lindex $least 1]} {
      set least [list $name $late]
    }
    if {$kind eq "register"} {
      lappend registers $late
    }
  }
  set count [dict size [dict get $arrival $clock]]

  # Arrivals count from the clock edge outside the port, so the SDC's driving
  # cell on the port is part of every insertion delay.
  set first_stage 0.0
  foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    set load [clock_arrivals [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {[dict exists $load $clock]} {
      set first_stage [expr {max($first_stage, [dict get $load $clock max])}]
    }
  }
  note "$clock reaches the loads of its port at [ns $first_stage] ns (late), through the SDC's driving cell"
  note [format "%s sinks %d: %d registers, %d clock gates, %d macro clock pins" $clock $count \
    [dict get $counts register] [dict get $counts gate] [dict get $counts macro]]
  note "$clock insertion (late) min [ns [lindex $least 1]] mean [ns [expr {$total / $count}]] max [ns [lindex $worst 1]] ns, worst sink [lindex $worst 0]"
  if {[llength $registers] > 0} {
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set squares 0.0
    foreach late $registers {
      set squares [expr {$squares + ($late - $mean) ** 2}]
    }
    set sorted [lsort -real $registers]
    set low [lindex $sorted [expr {int(0.05 * [llength $sorted])}]]
    set high [lindex $sorted [expr {int(0.95 * [llength $sorted])}]]
    note "$clock register skew (late) [ns [expr {[lindex $sorted end] - [lindex $sorted 0]}]] ns, standard deviation [ns [expr {sqrt($squares / [llength $registers])}]] ns, middle 90% within [ns [expr {$high - $low}]] ns"
  }
  if {$clock eq "clk_core"} {
    verdict [expr {[lindex $worst 1] <= 2.7e-9}] insertion "clk_core max [ns [lindex $worst 1]] ns at [lindex $worst 0], cap 2.7 ns at every sink"
  }
}

# MACRO CLOCK OFFSETS
# A macro is measured against the registers that capture its read data, the
# endpoints of paths from its A_CLK. Its B_CLK, where it has one, is held to
# the same registers.
set core_arrival [expr {[dict exists $arrival clk_core] ? [dict get $arrival clk_core] : {}}]
set capture_mean {}
foreach {name kind} $sinks {
  if {$kind ne "macro"} {
    continue
  }
  set macro [file dirname $name]
  if {![dict exists $core_arrival $name]} {
    verdict 0 offset "$name has no clk_core arrival"
    continue
  }
  if {![dict exists $core_arrival $macro/A_CLK]} {
    verdict 0 offset "$name: $macro/A_CLK has no clk_core arrival, so its capture registers are unknown"
    continue
  }

  if {![dict exists $capture_mean $macro]} {
    set captures {}
    foreach path_end [sta::find_timing_paths -from [sta::find_pin $macro/A_CLK] -path_delay max \
        -group_path_count 5000 -endpoint_path_count 1] {
      set register [get_full_name [[$path_end pin] instance]]
      if {[dict exists $clock_pin_of $register] && [dict exists $core_arrival [dict get $clock_pin_of $register]]} {
        lappend captures [lindex [dict get $core_arrival [dict get $clock_pin_of $register]] 2]
      }
    }
    set register_mean [expr {[llength $captures] ? [tcl::mathop::+ {*}$captures] / [llength $captures] : 0.0}]
    dict set capture_mean $macro [list [llength $captures] $register_mean]
  }
  lassign [dict get $capture_mean $macro] capture_count register_arrival
  if {$capture_count == 0} {
    verdict 0 offset "$name: no register on clk_core captures the read data of $macro"
    continue
  }
  set macro_arrival [lindex [dict get $core_arrival $name] 2]
  set offset [expr {$register_arrival - $macro_arrival}]
  verdict [expr {$offset >= 0.3e-9 && $offset <= 0.6e-9}] offset \
    "$name at [ns $macro_arrival] ns, $capture_count capture registers at [ns $register_arrival] ns mean (midway), offset [ns $offset] ns, window 0.3 to 0.6 ns"
}

if {$failures == 0} {
  note "CLOCKS PASS"
  close $report
} else {
  note "CLOCKS FAIL $failures"
  close $report
  exit 1
}
