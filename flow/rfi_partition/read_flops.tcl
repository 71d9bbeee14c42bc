# SRAM read flops

source $::env(RFI_FLOW_DIR)/rfi_partition/geometry.tcl

# Move each wrapper's read flops and its read clock gate to the macro's pin side
# after global placement. The placer put the gates in the shared channel and
# spread the read flops of SRAM 1 and SRAM 3 over both sides of the column, so
# their gated clock trunks had to cross the SRAMs, where Metal4 is blocked, and
# global routing overflowed. Only these cells move: moving the whole wrapper
# took its write logic along and tripled the nets across the column.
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
  set macro [$block findInst u_sram${index}.u_macro]
  if {$macro eq "NULL"} {
    error "No macro u_sram${index}.u_macro"
  }

  # Put each flop that A_DOUT feeds right at its pin, inside the strip
  set moved {}
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![[$inst getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set x [expr {min(max(round($pin_x) - $width / 2, $x0), $x1 - $width)}]
      set y [expr {min(max(round($pin_y), $y0), $y1 - $height)}]
      $inst setLocation $x $y
      lappend moved $inst
    }
  }
  if {![llength $moved]} {
    error "No read flop found on the A_DOUT pins of u_sram${index}"
  }

  # Put the read clock gate among its flops
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match "u_sram${index}.*" [$inst getName]] && [string match *lgcp* [[$inst getMaster] getName]]} {
      set sum 0
      foreach flop $moved {
        incr sum [lindex [$flop getLocation] 0]
      }
      set height [[$inst getMaster] getHeight]
      set y [expr {min(max([lindex [[lindex $moved 0] getLocation] 1], $y0), $y1 - $height)}]
      $inst setLocation [expr {$sum / [llength $moved]}] $y
      incr gates
    }
  }
  puts [format "SRAM %d: %d read flops and %d clock gate moved into y %.1f to %.1f" $index [llength $moved] $gates \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
