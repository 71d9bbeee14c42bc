# Clock pins

# Put the clock ports on the west edge on Metal5, each two tracks from a reserved
# track: their trunk carries the double-width rule, whose 0.42 um spacing to the
# reserved track's obstruction broke on the next track over (t3, two router violations
# that never cleared)
source $::env(RFI_FLOW_DIR)/gastropod_rfi/geometry.tcl
set index [expr {int(ceil($strip_y0 / 0.42 - 1e-6))}]
foreach port {clk_core clk_ctrl} {
  while {$index % 5 != 0 && $index % 5 != 4} {
    incr index
  }
  set y [expr {$index * 0.42}]
  incr index 5

  # Leave a port that is already in place, as it is on a routed database in the ECO
  set bterm [[ord::get_db_block] findBTerm $port]
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[[$box getTechLayer] getName] eq "Metal5" && abs($centre - $y) < 0.01} {
        set placed 1
      }
    }
  }
  if {$placed} {
    puts [format "%s already on Metal5 at y %.2f" $port $y]
    continue
  }
  place_pin -pin_name $port -layer Metal5 -location [list 0.4 $y] -pin_size {0.8 0.2}
  puts [format "%s on Metal5 at y %.2f" $port $y]
}
