set kit_dir $::env(KIT_DIR)
set run_dir $::env(RUN_DIR)
set corner $::env(COMPARE_CORNER)
set side $::env(COMPARE_SIDE)
set out_dir $::env(COMPARE_DIR)

# DESIGN
# The block side is the routed database with the corner's SPEF, in openroad.
# The model side is the corner's Liberty view, placed alone in a wrapper
# netlist that the block side writes, in sta.
if {$side eq "block"} {
  set_thread_count 4
  foreach lef [list $kit_dir/lef/sg13g2_tech.lef $kit_dir/lef/sg13g2_stdcell.lef {*}[lsort [glob $kit_dir/lef/RM_IHPSG13_*.lef]]] {
    read_lef $lef
  }
  foreach lib [lsort [glob $kit_dir/lib/$corner/*.lib]] {
    read_liberty $lib
  }
  read_db $run_dir/final/hosta_sst.odb
  read_spef [expr {$corner eq "typ" ? "$run_dir/final/hosta_sst.spef" : "$run_dir/final/hosta_sst_$corner.spef"}]

  # WRAPPER NETLIST
  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base bit
    set high [expr {$bit eq "" ? -1 : $bit}]
    if {[dict exists $buses $base]} {
      set high [expr {max($high, [lindex [dict get $buses $base] 1])}]
    }
    dict set buses $base [list [string tolower [$bterm getIoType]] $high]
  }
  set wrapper [open $out_dir/wrapper.v w]
  puts $wrapper "module hosta_sst_wrapper ([join [dict keys $buses] {, }]);"
  dict for {base entry} $buses {
    lassign $entry direction high
    puts $wrapper "  $direction [expr {$high < 0 ? "" : "\[$high:0\] "}]$base;"
  }
  set connections {}
  foreach base [dict keys $buses] {
    lappend connections ".$base\($base\)"
  }
  puts $wrapper "  hosta_sst u_block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
} else {
  read_liberty $run_dir/final/hosta_sst_$corner.lib
  read_verilog $out_dir/wrapper.v
  link_design hosta_sst_wrapper
}

# CONSTRAINTS
# The model's own SDC on both sides, with a zero budget at the compared
# ports, so that a setup or hold slack reads as the arc's value.
read_sdc constraints/hosta_sst.model.sdc
set inputs {s_axis_pix_tdata[0] clk_core s_axis_pix_tvalid clk_core m_axis_blob_tready clk_core scan_in[0] clk_core
            cfg_wdata[0] clk_cfg cfg_req clk_cfg}
set outputs {s_axis_pix_tready clk_core m_axis_blob_tdata[0] clk_core m_axis_blob_tvalid clk_core
             cfg_ack clk_cfg cfg_rdata[0] clk_cfg}
foreach {port clock} $inputs {
  set_input_delay 0.0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
  set_output_delay 0.0 -clock $clock [get_ports $port]
}

# Two more outputs carry the functional SDC's load, to show the model's
# load table against the routed net.
set loaded {m_axis_blob_tdata[1] clk_core 0.030 cfg_rdata[1] clk_cfg 0.020}
foreach {port clock load} $loaded {
  set_output_delay 0.0 -clock $clock [get_ports $port]
  set_load $load [get_ports $port]
}

# ARCS
proc worst {paths} {
  return [lindex [lsort -real [lmap path $paths {$path slack}]] 0]
}
set results [open $out_dir/$side.$corner.txt w]
foreach {port clock} $inputs {
  set period [get_property [get_clocks $clock] period]
  set setup [expr {$period - 1e9 * [worst [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000]]}]
  set hold [expr {-1e9 * [worst [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 100000]]}]
  puts $results [format "setup %s %s %.3f" $port $clock $setup]
  puts $results [format "hold %s %s %.3f" $port $clock $hold]
}
foreach {port clock} $outputs {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $delay] 0]
    puts $results [format "output_%s %s %s %.3f" $delay $port $clock [expr {1e9 * [$path data_arrival_time]}]]
  }
}

foreach {port clock load} $loaded {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  puts $results [format "output_max_%.0ffF %s %s %.3f" [expr {$load * 1000}] $port $clock [expr {1e9 * [$path data_arrival_time]}]]
}

# CLOCK INSERTION
foreach clock {clk_core clk_cfg} {
  sta::redirect_string_begin
  if {$side eq "block"} {
    report_clock_latency -clocks $clock -digits 3
  } else {
    report_clock_latency -clocks $clock -include_internal_latency -digits 3
  }
  set text [sta::redirect_string_end]
  regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> early late
  puts $results [format "insertion_min %s %s %.3f" $clock $clock $early]
  puts $results [format "insertion_max %s %s %.3f" $clock $clock $late]
}
close $results
