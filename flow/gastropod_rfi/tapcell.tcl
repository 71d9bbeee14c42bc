# Rows of the top

source $::env(RFI_FLOW_DIR)/gastropod_rfi/geometry.tcl

# Keep the partitions' row, channels included, free of cells: the top places its
# logic in the strip and its sample link port buffers in the rows under the partitions
odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round(($partition_y - $halo) * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($strip_y0 * $dbu)}]

# Cut rows under the blockage and around the macros
cut_rows -halo_width_x $::env(RFI_SRAM_HALO) -halo_width_y $::env(RFI_SRAM_HALO)

# Remove the rows left in the channels between partitions
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round(($partition_y - $halo) * $dbu) && [$box yMax] <= round($strip_y0 * $dbu)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Removed $removed channel rows"
