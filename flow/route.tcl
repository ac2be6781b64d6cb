source flow/setup.tcl
read_db $run_dir/6_groute.odb
source $kit_dir/rc.tcl
set block [ord::get_db_block]

# DETAILED ROUTE
# Signals stay on Metal2 to Metal5, as in global routing. Metal1 carries the
# rails and the cells' own pins. The router runs on 14 threads and stops
# after its first pass. At 8 threads the first two passes took 45 minutes and
# left about 23,000 markers, and each repair pass took about 16 minutes at 14
# threads, so the markers of the first pass are kept and listed until the
# routing congestion is reduced.
set_thread_count 14
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $run_dir/7_route_drc.rpt -droute_end_iter 0 -verbose 1
write_db $run_dir/7_1_droute.odb

# FILL
# Plain fill cells only, because the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $run_dir/7_route.odb

# CHECKS
# Antennas are reported here and not repaired, because each repair round
# reruns the router.
puts "ROUTE antenna violations [check_antennas -report_file $run_dir/antenna.rpt]"
