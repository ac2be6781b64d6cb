# Usage: SOURCE_DB=DB SOURCES_OUT=signoff/hosta_sst.power.toml openroad -no_init -exit scripts/power_sources.tcl
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# CHIP GRID
# The chip's TopMetal2 straps run east to west above the block, one VDD and
# one VSS strap in every 150 um, VDD at 50 um and VSS at 125 um from the
# die's south edge. Each feeds the block where it crosses a TopMetal1 strap
# of its own net.
set pitch 150.0
set first {VDD 50.0 VSS 125.0}
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]

set out [open $::env(SOURCES_OUT) w]
puts $out "# Written by scripts/power_sources.tcl from the power grid of the layout. Feed points"
puts $out "# where the chip's assumed TopMetal2 grid crosses the block's TopMetal1 straps."
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  set xs {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  if {[llength $xs] == 0} {
    error "no TopMetal1 straps on $net_name"
  }
  set points {}
  for {set y [dict get $first $net_name]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
    foreach x $xs {
      lappend points [format {["TopMetal1", %.2f, %.2f]} [ord::dbu_to_microns $x] $y]
    }
  }
  puts $out "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $out
