# WORST PATHS BY UNIT
# Writes the func slow-corner summary and the 20 worst endpoints, one path
# each, with the units they start and end in, to $timing_report.
proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set report [open $timing_report w]
puts $report [format "WNS %.3f ns, TNS %.3f ns (func, slow corner, %s)" $wns $tns $timing_stage]
puts [format "TIMING %s WNS %.3f ns TNS %.3f ns" $timing_stage $wns $tns]

set ends {}
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [$path_end slack] $path_end]
}
puts $report ""
puts $report [format "%4s %8s %6s  %-14s %-14s %-8s  %s" rank slack levels from to clock "startpoint -> endpoint"]
set rank 0
foreach entry [lrange [lsort -real -index 0 $ends] 0 19] {
  lassign $entry slack path_end
  set path [$path_end path]
  set pins [$path pins]
  set start [get_full_name [lindex $pins end]]
  foreach pin [lrange $pins 1 end] {
    if {[regexp {/(A_|B_)?CLK$} [get_full_name $pin]]} {
      set start [get_full_name $pin]
      break
    }
  }
  set finish [get_full_name [lindex $pins 0]]
  set clock [expr {[$path_end target_clk] eq "NULL" ? "-" : [get_name [$path_end target_clk]]}]
  puts $report [format "%4d %8.3f %6d  %-14s %-14s %-8s  %s -> %s" [incr rank] [expr {$slack * 1e9}] \
    [expr {[llength $pins] / 2}] [unit_of $start] [unit_of $finish] $clock $start $finish]
}

# WORST SLACK BY UNIT
# Taken at each unit's register data pins, in ns as the timer reports them,
# with the number of pins on the worst path into the unit.
set unit_worst {}
foreach pin [all_registers -data_pins] {
  set unit [unit_of [get_full_name $pin]]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  if {![dict exists $unit_worst $unit] || $slack < [lindex [dict get $unit_worst $unit] 0]} {
    dict set unit_worst $unit [list $slack [get_full_name $pin]]
  }
}
puts $report ""
puts $report [format "%-14s %8s %6s  %s" unit slack levels endpoint]
foreach unit [lsort [dict keys $unit_worst]] {
  lassign [dict get $unit_worst $unit] slack endpoint
  set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max] 0]
  set levels [expr {$path eq "" ? 0 : [llength [[$path path] pins]] / 2}]
  puts $report [format "%-14s %8.3f %6d  %s" $unit $slack $levels $endpoint]
}
close $report
