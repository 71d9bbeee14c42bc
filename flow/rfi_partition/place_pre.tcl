# Before global placement

source $::env(RFI_FLOW_DIR)/common/rules.tcl
source $::env(RFI_FLOW_DIR)/rfi_partition/geometry.tcl

# Keep each SRAM wrapper's read flops beside the macro's pins. The read access takes
# 6.8 ns of the 8.474 ns period at the slow corner, and SRAM 1's flops had been
# placed across the SRAM column from its pins, through 0.16 pF of wire.
set wrapper_halo [expr {$halo + 1.0}]
set pin_side [expr {$::env(RFI_SHARED_CHANNEL) / 2.0}]
set region_y(1) [list [expr {$sram_y(1) + $sram_height + $wrapper_halo}] $core_y1]
set region_y(0) [list [expr {$sram_y(0) - $pin_side}] [expr {$sram_y(0) - $wrapper_halo}]]
set region_y(2) [list [expr {$sram_y(2) + $sram_height + $wrapper_halo}] [expr {$sram_y(2) + $sram_height + $pin_side}]]
set region_y(3) [list [expr {$sram_y(3) - $wrapper_halo - $pin_side}] [expr {$sram_y(3) - $wrapper_halo}]]
foreach index {0 1 2 3} {
  set name sram${index}_read
  if {[$block findRegion $name] ne "NULL"} {
    continue
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $region_y($index) y0 y1
  odb::dbBox_create $region [expr {round($sram_x * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($sram_x + $sram_width) * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_sram${index}.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "Region %s: %d cells in y %.1f to %.1f" $name $members $y0 $y1]
}
