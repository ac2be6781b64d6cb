set kit_dir $::env(KIT_DIR)
set_thread_count 4
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit_dir/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
# CLOCK NETS OVER THE SLEW LIMIT
# Sign-off judges clock slew at the typical corner on the nominal
# extraction, which the ECO session, with its slow and fast corners, does
# not load. This session reads them and lists every clock net whose worst
# clock pin is over the limit less a margin: driver, net and slew in ns.
set limit [expr {$::env(CLOCK_SLEW_LIMIT) - 0.010}]
foreach lib [lsort [glob $kit_dir/lib/typ/*.lib]] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc constraints/hosta_sst.func.sdc
read_spef $::env(CHECK_SPEF)

set worst {}
foreach pin [get_pins -hierarchical {*/CLK */A_CLK */B_CLK}] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $limit} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "clock pin [get_full_name $pin] has no single driver"
  }
  set key [get_full_name [get_cells -of_objects $driver]]
  if {![dict exists $worst $key] || [dict get $worst $key] < $slew} {
    dict set worst $key $slew
  }
}
set channel [open $::env(CHECK_OUT) w]
dict for {driver slew} $worst {
  puts $channel [format "%s %.4f" $driver $slew]
}
close $channel
puts "CLOCK SLEW [dict size $worst] clock drivers over [format %.3f $limit] ns at typical"
