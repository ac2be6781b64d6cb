# Usage: KIT_DIR=build/ihp PIN_DB=build/hosta_sst/final/hosta_sst.odb openroad -no_init -exit scripts/pin_table.tcl
set kit_dir $::env(KIT_DIR)
read_lef $kit_dir/lef/sg13g2_tech.lef
read_lef $kit_dir/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit_dir/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# PORTS BY BUS
# Each bus is one row: its side and layers, and the span of its pin centres
# along the edge, in um from the die's south-west corner.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^([^\[]+)(\[\d+\])?$} [$bterm getName] -> base bit
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set side west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set along $y
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
    set along $x
  } else {
    set side south
    set along $x
  }
  set key $base
  if {![dict exists $rows $key]} {
    dict set rows $key [list [string tolower [$bterm getIoType]] $side {} $along $along 0]
  }
  lassign [dict get $rows $key] direction first_side layers low high count
  if {$side ne $first_side} {
    set first_side mixed
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ni $layers} {
    lappend layers $layer
  }
  dict set rows $key [list $direction $first_side $layers [expr {min($low, $along)}] [expr {max($high, $along)}] [incr count]]
}

# TABLE
puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - Port"
puts "     - Dir"
puts "     - Bits"
puts "     - Side"
puts "     - Layer"
puts "     - Position (um)"
foreach key [lsort -command {apply {{a b} {
  set order {west north east south}
  set sides [list [lsearch $order [lindex [dict get $::rows $a] 1]] [lsearch $order [lindex [dict get $::rows $b] 1]]]
  if {[lindex $sides 0] != [lindex $sides 1]} {
    return [expr {[lindex $sides 0] - [lindex $sides 1]}]
  }
  return [expr {[lindex [dict get $::rows $a] 3] < [lindex [dict get $::rows $b] 3] ? -1 : 1}]
}}} [dict keys $rows]] {
  lassign [dict get $rows $key] direction side layers low high count
  set span [format %.2f [ord::dbu_to_microns $low]]
  if {$high != $low} {
    append span " to [format %.2f [ord::dbu_to_microns $high]]"
  }
  puts "   * - ``$key``"
  puts "     - $direction"
  puts "     - $count"
  puts "     - $side"
  puts "     - [join $layers {, }]"
  puts "     - $span"
}
