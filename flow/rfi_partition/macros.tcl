# SRAM column

source $::env(RFI_FLOW_DIR)/rfi_partition/geometry.tcl

foreach index {0 1 2 3} {
  set name u_sram${index}.u_macro
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set name u_sram${index}/u_macro
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "SRAM $index (u_sram${index}.u_macro) not found"
  }
  $inst setOrient $sram_orient($index)
  $inst setLocation [expr {round($sram_x * $dbu)}] [expr {round($sram_y($index) * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "SRAM %d at %.2f %.2f %s" $index $sram_x $sram_y($index) $sram_orient($index)]
}
