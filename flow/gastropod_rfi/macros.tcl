# Partitions and the reciprocal SRAM

source $::env(RFI_FLOW_DIR)/gastropod_rfi/geometry.tcl

for {set index 0} {$index < 4} {incr index} {
  set inst [$block findInst u_partition$index]
  if {$inst eq "NULL"} {
    error "u_partition$index not found"
  }
  $inst setOrient R0
  $inst setLocation [expr {round($partition_x($index) * $dbu)}] [expr {round($partition_y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Partition %d at %.2f %.2f" $index $partition_x($index) $partition_y]
}

set inst ""
foreach name {u_recip_sram.u_macro u_recip_sram/u_macro} {
  if {[$block findInst $name] ne "NULL"} {
    set inst [$block findInst $name]
  }
}
if {$inst eq ""} {
  error "Reciprocal SRAM (u_recip_sram.u_macro) not found"
}
$inst setOrient R0
$inst setLocation [expr {round($sram_x * $dbu)}] [expr {round($sram_y * $dbu)}]
$inst setPlacementStatus FIRM
puts [format "Reciprocal SRAM at %.2f %.2f" $sram_x $sram_y]
