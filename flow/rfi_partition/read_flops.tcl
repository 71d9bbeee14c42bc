# SRAM read flops

source $::env(RFI_FLOW_DIR)/rfi_partition/geometry.tcl

# Move each SRAM wrapper's read flops, and the ties of its pins, beside the macro's
# pins after global placement. The read access takes 6.8 ns of the 8.474 ns period
# at the slow corner, and the placer had put 335 of SRAM 1's 337 cells across the
# SRAM column from its pins. Placement regions are not used: global placement
# diverged with them (GPL-0307) and legalization crashed on them.
set wrapper_halo [expr {$halo + 1.0}]
set pin_side [expr {$::env(RFI_SHARED_CHANNEL) / 2.0}]
set strip_y(1) [list [expr {$sram_y(1) + $sram_height + $wrapper_halo}] $core_y1]
set strip_y(0) [list [expr {$sram_y(0) - $pin_side}] [expr {$sram_y(0) - $wrapper_halo}]]
set strip_y(2) [list [expr {$sram_y(2) + $sram_height + $wrapper_halo}] [expr {$sram_y(2) + $sram_height + $pin_side}]]
set strip_y(3) [list [expr {$sram_y(3) - $wrapper_halo - $pin_side}] [expr {$sram_y(3) - $wrapper_halo}]]
foreach index {0 1 2 3} {
  lassign $strip_y($index) y0 y1
  set x0 [expr {round($sram_x * $dbu)}]
  set x1 [expr {round(($sram_x + $sram_width) * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]

  # Move every cell of the wrapper to the nearest point of the strip
  set members 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "u_sram${index}.*" [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    incr members
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set new_x [expr {min(max($x, $x0), $x1 - $width)}]
    set new_y [expr {min(max($y, $y0), $y1 - $height)}]
    if {$new_x != $x || $new_y != $y} {
      $inst setLocation $new_x $new_y
      incr moved
    }
  }
  puts [format "SRAM %d read cells: %d, %d moved into y %.1f to %.1f" $index $members $moved \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
