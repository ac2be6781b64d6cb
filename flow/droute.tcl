source flow/setup.tcl
read_db $run_dir/6_groute.odb
source $kit_dir/rc.tcl
source flow/fences.tcl
set block [ord::get_db_block]

# DETAILED ROUTE
# This stage only routes; the antenna rounds and the fill follow in
# flow/route.tcl, so that a change there does not route the block again.
# Signals stay on Metal2 to Metal5, and the thread count is pinned. The
# router runs to its own end in one call. In R12 a second call from the
# wires of pass 4 counted 2,695 markers at its start where pass 4 had ended
# at 1,347, so the passes are no longer split. A run whose pass 4 leaves
# thousands of markers is stopped by hand (R08, R12: passes of 10 to 20
# minutes each). ROUTE_STOP_AT_FOURTH ends the call after pass 4 for
# experiments (flow/route.tcl then skips the antenna rounds).
set_thread_count 14
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
proc marker_count {report} {
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

if {[info exists ::env(ROUTE_STOP_AT_FOURTH)]} {
  detailed_route -output_drc $run_dir/7_1_droute_drc.rpt -droute_end_iter 4 -verbose 1
} else {
  detailed_route -output_drc $run_dir/7_1_droute_drc.rpt -verbose 1
}
set markers [marker_count $run_dir/7_1_droute_drc.rpt]
puts "ROUTE markers at the router's end $markers"
write_db $run_dir/7_1_droute.odb
