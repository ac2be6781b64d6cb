source flow/setup.tcl
read_db $run_dir/6_groute.odb
source $kit_dir/rc.tcl
set block [ord::get_db_block]

# DETAILED ROUTE
# Signals stay on Metal2 to Metal5, as in global routing. Metal1 carries the
# rails and the cells' own pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route \
  -output_drc $run_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# Diodes go in where the routed wires still break a ratio, and the changed
# nets are routed again.
set antenna_round 0
while {[check_antennas -report_file $run_dir/antenna_$antenna_round.rpt] > 0 && $antenna_round < 3} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  detailed_placement
  global_connect
  detailed_route \
    -output_drc $run_dir/7_route_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_round
}
puts "ROUTE antenna rounds $antenna_round"

# FILL
# Plain fill cells only, because the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $run_dir/7_route.odb

# CHECKS
set drc_count 0
if {[file exists $run_dir/7_route_drc.rpt]} {
  set drc_count [llength [regexp -all -inline {violation type} [exec cat $run_dir/7_route_drc.rpt]]]
}
puts "ROUTE drc markers $drc_count"
puts "ROUTE antenna violations [check_antennas -report_file $run_dir/antenna_final.rpt]"
