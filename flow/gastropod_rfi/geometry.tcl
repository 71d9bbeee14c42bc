# Top-level geometry

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Partitions side by side along the south, origins on five track pitches
set partition_master [[ord::get_db] findMaster rfi_partition]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set channel $::env(RFI_PARTITION_CHANNEL)
set partition_y $::env(RFI_PARTITION_Y)
for {set index 0} {$index < 4} {incr index} {
  set partition_x($index) [expr {$::env(RFI_PARTITION_X) + $index * ($partition_width + $channel)}]
}

# Reciprocal SRAM at the north edge of the strip's east end, pins facing the strip.
# It stays west of partition 3's cleaned-beam pins: those nets run straight north to
# the die edge, and over the SRAM, which blocks Metal1 to Metal4, they overflowed
# Metal5 together with the visibility nets from the east edge.
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set beam_x $partition_width
foreach mterm [$partition_master getMTerms] {
  if {[string match bout_* [$mterm getName]]} {
    set beam_x [expr {min($beam_x, [[[lindex [$mterm getMPins] 0] getBBox] xMin] / double($dbu))}]
  }
}
set sram_x [snap_down [expr {min($core_x1, $partition_x(3) + $beam_x - $::env(RFI_SRAM_CLEARANCE)) - $sram_width}] 0.48]
set sram_y [snap_down [expr {$core_y1 - $sram_height}] 2.1]

set halo $::env(RFI_SRAM_HALO)
set strip_y0 [expr {$partition_y + $partition_height + $halo}]
