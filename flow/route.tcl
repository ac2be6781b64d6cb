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

source flow/diodes.tcl
source flow/reroute.tcl

# STRAY DIODES
# Diodes that global route's placer left far from their pins are removed
# (flow/diodes.tcl), and their nets routed again within their guides.
set stray [remove_stray_diodes 25 ROUTE]
if {[llength $stray] > 0} {
  reroute_nets $stray
  detailed_route -output_drc $run_dir/7_route_drc.rpt -verbose 1 -droute_end_iter 30
  set markers [marker_count $run_dir/7_route_drc.rpt]
  puts "ROUTE markers after the stray diodes' nets were routed again: $markers"
}

# MARKERS LEFT BY THE ROUTER
# The detailed route ends after pass 20 (flow/droute.tcl). The signal nets
# that hold its last markers are routed again inside their guides
# (flow/reroute.tcl), in up to three rounds while no more than 400 are left
# and each round leaves fewer. Every router call of this stage is bounded
# at 30 passes: an unbounded call on a layout with a few stubborn markers
# runs its 64 passes at about 2 minutes each.
proc marker_rounds {drc_report limit} {
  upvar markers markers
  set rounds 0
  set previous -1
  while {$rounds < $limit && $markers > 0 && $markers <= 400 && ($previous < 0 || $markers < $previous)} {
    incr rounds
    set previous $markers
    marker_round $drc_report ROUTE
    set markers [marker_count $drc_report]
    puts "ROUTE markers after marker round $rounds: $markers"
  }
  return $rounds
}
set marker_rounds [marker_rounds $run_dir/7_route_drc.rpt 3]

# ANTENNAS
# One diode beside each violated gate pin (flow/diodes.tcl), legalized with
# every other cell locked, and the diodes' nets routed again with their old
# guides and one more at each pin (flow/reroute.tcl). repair_antennas
# stopped in its own legalization (DPL-0036) in each of R17's three rounds,
# and the same 31 nets were reported after each. A layout that did not
# converge is left as it is.
set antenna_round 0
while {$markers <= 3000 && ![info exists ::env(ROUTE_STOP_AT_FOURTH)]
       && [check_antennas -report_file $run_dir/antenna.rpt] > 0 && $antenna_round < 3} {
  incr antenna_round
  diode_round $run_dir/antenna.rpt ANTENNA_ROUTE$antenna_round ROUTE $run_dir/7_route_drc.rpt 30
  set markers [marker_count $run_dir/7_route_drc.rpt]
}
puts "ROUTE antenna repair rounds $antenna_round"

# MARKERS LEFT AFTER THE ANTENNA ROUNDS
# Up to two more marker rounds; a diode round follows if they bring an
# antenna violation.
if {![info exists ::env(ROUTE_STOP_AT_FOURTH)]} {
  incr marker_rounds [marker_rounds $run_dir/7_route_drc.rpt 2]
  if {[check_antennas -report_file $run_dir/antenna.rpt] > 0 && $antenna_round < 4} {
    incr antenna_round
    diode_round $run_dir/antenna.rpt ANTENNA_ROUTE$antenna_round ROUTE $run_dir/7_route_drc.rpt 30
    set markers [marker_count $run_dir/7_route_drc.rpt]
  }
}
puts "ROUTE marker rounds $marker_rounds"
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
