# MACRO CLOCK OFFSET
# Each macro must be clocked 0.3 to 0.6 ns before the registers that capture
# its read data, at the slow corner. A pair that leads by more than the
# stage's limit gets a delay cell ahead of its buffer, until it falls under
# it. The arrivals read here carry the early derate of 5%.
# The clock arrival at a pin is read as the capture clock delay of a path
# that ends there. Reading it with get_property crashed the timer here.
proc mean_capture_delay {pins} {
  set delays {}
  foreach path_end [sta::find_timing_paths -to $pins -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    lappend delays [$path_end target_clk_delay]
  }
  return [expr {1e9 * [tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

proc capture_offset {macros} {
  set offsets {}
  foreach macro $macros {
    set captures {}
    foreach path_end [sta::find_timing_paths -from [get_pins $macro/A_CLK] -path_delay max \
        -group_path_count 2000 -endpoint_path_count 1] {
      lappend captures [$path_end target_clk_delay]
    }
    set register_delay [expr {1e9 * [tcl::mathop::+ {*}$captures] / [llength $captures]}]
    foreach port {A B} {
      set address [get_pins -quiet $macro/${port}_ADDR*]
      if {$address ne ""} {
        lappend offsets [expr {$register_delay - [mean_capture_delay $address]}]
      }
    }
  }
  return $offsets
}

# Delay cells are added to each pair's branch while its largest offset is
# above the limit. One delay cell moves the offsets by about 0.15 ns, which
# took one pair of R09 to 0.27 ns, so a cell that takes the smallest offset
# under 0.32 ns is swapped for a buffer of about a third of that delay, and
# removed if that too is too much. The caller's command estimates the
# parasitics again.
proc tune_macro_leads {limit estimate} {
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_core_macro_([a-z]+_[a-z]+)_driver$} [$inst getName] -> pair]} {
      set macros {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend macros [[$iterm getInst] getName]
        }
      }
      lappend pairs $pair [lsort -unique $macros] $inst
    }
  }

  foreach {pair macros buffer} $pairs {
    # A pair whose smallest lead fell under 0.3 ns on longer wires loses the
    # delay cell next to its buffer, one at a time.
    set removed 0
    while {[tcl::mathfunc::min {*}[capture_offset $macros]] < 0.3} {
      set driver ""
      foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match clk_core_macro_${pair}_delay* [$driver getName]]} {
        break
      }
      remove_delay $block [$driver getName]
      {*}$estimate
      incr removed
    }
    if {$removed > 0} {
      puts [format "CTS macro offset %s: %d delay cells removed" $pair $removed]
    }

    set added 0
    while {$added < 6} {
      set offsets [capture_offset $macros]
      if {[tcl::mathfunc::max {*}$offsets] <= $limit} {
        break
      }
      set placed 0
      foreach cell {sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
        set name [insert_delay $block $pair $buffer $cell]
        adopt_new_cells seam
        detailed_placement
        {*}$estimate
        if {[tcl::mathfunc::min {*}[capture_offset $macros]] >= 0.32} {
          set placed 1
          break
        }
        remove_delay $block $name
        {*}$estimate
      }
      if {!$placed} {
        break
      }
      incr added
    }
    puts [format "CTS macro offset %s: %s ns after %d delay cells" $pair \
      [join [lmap offset [capture_offset $macros] {format %.3f $offset}] " "] $added]
  }
}

proc insert_delay {block pair buffer cell} {
  lassign [$buffer getLocation] x y
  set index 0
  while {[$block findInst clk_core_macro_${pair}_delay$index] ne "NULL"} {
    incr index
  }
  insert_buffer -buffer_cell $cell \
    -load_pins [get_pins clk_core_macro_${pair}_driver/A] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clk_core_macro_${pair}_delay$index -net_name clk_core_macro_${pair}_delay${index}_out

  # insert_buffer may add a number to the names given, so the new cell is
  # found as the driver of the pair buffer's input.
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "no driver found for [$buffer getName]"
}

# The clock buffer is taken out by hand, because remove_buffers may leave
# buffers on clock nets alone.
proc remove_delay {block name} {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
