source flow/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# The east margin loses 10 um, so the die no longer has the frozen outline
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - [ord::microns_to_dbu 10.0]}] [$die yMax]]
write_db $::env(BAD_DB)
