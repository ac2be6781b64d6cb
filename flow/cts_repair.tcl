source flow/setup.tcl
read_db $run_dir/5_2_branch.odb
source $kit_dir/rc.tcl
source flow/fences.tcl
set block [ord::get_db_block]
set_dont_use {sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# PROPAGATED CLOCKS
# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/hosta_sst.func.sdc
source flow/scan_free.tcl
estimate_parasitics -placement

# MACRO CLOCK OFFSET
# Each macro must be clocked 0.3 to 0.6 ns before the registers that capture
# its read data, at the slow corner. A pair that is earlier than 0.55 ns here
# gets a delay cell ahead of its buffer, until it falls in the window. The
# arrivals read here carry the early derate of 5%, and the margin of 0.05 ns
# covers that and the step from estimated to extracted wires.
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

# Macro pairs by their branch buffers
set pairs {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_core_macro_([a-z]+_[a-z]+)_driver$} [$inst getName] -> pair]} {
    set macros {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macros [[$iterm getInst] getName]
      }
    }
    lappend pairs $pair [lsort -unique $macros]
    set pair_buffer($pair) $inst
  }
}

foreach {pair macros} $pairs {
  for {set added 0} {$added < 6} {incr added} {
    set offsets [capture_offset $macros]
    if {[tcl::mathfunc::max {*}$offsets] <= 0.55} {
      break
    }
    lassign [$pair_buffer($pair) getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 \
      -load_pins [get_pins clk_core_macro_${pair}_driver/A] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_core_macro_${pair}_delay$added -net_name clk_core_macro_${pair}_delay${added}_out
    adopt_new_cells seam
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "CTS macro offset %s: %s ns after %d delay cells" $pair \
    [join [lmap offset [capture_offset $macros] {format %.3f $offset}] " "] $added]
}
global_connect

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at both, with the tree's
# real latencies. The central column of the seam buffer is full, so the
# buffers that repair adds there are legalized beside it (59 hold buffers
# found no site inside it).
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
adopt_new_cells seam
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_passes 5000
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20
adopt_new_cells seam
legalize_new_cells
optimize_mirroring
check_placement -verbose
global_connect
write_db $run_dir/5_cts.odb

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency
set timing_report $run_dir/cts_timing.rpt
set timing_stage "after the clock tree, placement parasitics"
source flow/report_timing.tcl
report_worst_slack -min
report_tns -min
report_design_area
