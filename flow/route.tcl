source flow/setup.tcl
read_db $run_dir/7_1_droute.odb
source $kit_dir/rc.tcl
source flow/fences.tcl
set block [ord::get_db_block]
set_thread_count 14
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
proc marker_count {report} {
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}
# The antenna rounds rewrite the marker report that later stages read.
file copy -force $run_dir/7_1_droute_drc.rpt $run_dir/7_route_drc.rpt
set markers [marker_count $run_dir/7_route_drc.rpt]
puts "ROUTE markers at the router's end $markers"

# ANTENNAS
# Diodes go in where the routed wires still break the ratio, and the router
# repairs around them. A layout that did not converge is left as it is.
set antenna_round 0
while {$markers <= 3000 && ![info exists ::env(ROUTE_STOP_AT_FOURTH)] && [check_antennas -report_file $run_dir/antenna.rpt] > 0 && $antenna_round < 3} {
  incr antenna_round
  if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10} message]} {
    puts "ROUTE antenna repair stopped: $message"
  }
  adopt_new_cells seam
  legalize_new_cells
  detailed_route -output_drc $run_dir/7_route_drc.rpt -verbose 1
  set markers [marker_count $run_dir/7_route_drc.rpt]
}
puts "ROUTE antenna repair rounds $antenna_round"
puts "ROUTE markers $markers"

# FILL
# Plain fill cells only, because the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $run_dir/7_route.odb

# CHECKS
puts "ROUTE antenna violations [check_antennas -report_file $run_dir/antenna.rpt]"
puts [exec $::env(PYTHON_EXE) flow/marker_map.py $run_dir/outline.txt $run_dir/7_route_drc.rpt \
  $run_dir/markers.png $run_dir/markers.txt]
