# Reserved tracks

# Block one Metal4 and one Metal5 track in five across the die. The reserved tracks
# are those with index 2 modulo 5 counted from the die origin, so a block whose
# origin lies on a multiple of five pitches continues the tracks of its parent.
# This runs after the grid, because pdngen leaves out macro grids that meet a
# routing obstruction; the strap offsets keep every strap clear of these tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half_width [expr {round(0.1 * $dbu)}]

set layer [[ord::get_db_tech] findLayer Metal4]
set step [expr {round(2.4 * $dbu)}]
set reserved_count 0
for {set x [expr {round(0.96 * $dbu)}]} {$x < [$die xMax]} {incr x $step} {
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved_count
}

set layer [[ord::get_db_tech] findLayer Metal5]
set step [expr {round(2.1 * $dbu)}]
for {set y [expr {round(0.84 * $dbu)}]} {$y < [$die yMax]} {incr y $step} {
  odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
  incr reserved_count
}
puts "Reserved $reserved_count Metal4 and Metal5 tracks"
