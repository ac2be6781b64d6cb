source flow/setup.tcl
read_db $run_dir/6_groute.odb
source $kit_dir/rc.tcl
source flow/fences.tcl
set block [ord::get_db_block]

# DETAILED ROUTE
# This stage only routes; the antenna rounds and the fill follow in
# flow/route.tcl, so that a change there does not route the block again.
# Signals stay on Metal2 to Metal5, and the thread count is pinned. In R12
# a second call from the wires of pass 4 counted 2,695 markers at its start
# where pass 4 had ended at 1,347, so the passes are not split. A run whose
# pass 4 leaves thousands of markers is stopped by hand (R08, R12: passes of
# 10 to 20 minutes each). ROUTE_STOP_AT_FOURTH ends the call after pass 4
# for experiments (flow/route.tcl then skips the antenna rounds).
# The call ends after pass 20 (its 21st). R21's router had 6 markers after pass 15,
# 50 minutes after its start, and took 2 h 10 min more, at about 2 minutes a
# pass, to clear them; R22 repeated R21's counts pass for pass. The markers
# left after pass 20 go to the route stage's marker rounds, which route
# again only the nets that hold them (flow/route.tcl).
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
  detailed_route -output_drc $run_dir/7_1_droute_drc.rpt -droute_end_iter 20 -verbose 1
}
set markers [marker_count $run_dir/7_1_droute_drc.rpt]
puts "ROUTE markers at the router's end $markers"
write_db $run_dir/7_1_droute.odb
