# Partition geometry

# Snap down to a multiple of step, in microns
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
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set halo $::env(RFI_SRAM_HALO)
set gap $::env(RFI_SRAM_GAP)

# Stack the SRAMs from the north edge on the Metal5 track group (2.1 um)
set sram_x $core_x0
set sram_y(1) [snap_down [expr {$core_y1 - $::env(RFI_NORTH_CHANNEL) - $sram_height}] 2.1]
set sram_y(0) [snap_down [expr {$sram_y(1) - $gap - $sram_height}] 2.1]
set sram_y(2) [snap_down [expr {$sram_y(0) - $::env(RFI_SHARED_CHANNEL) - $sram_height}] 2.1]
set sram_y(3) [snap_down [expr {$sram_y(2) - $gap - $sram_height}] 2.1]
array set sram_orient {0 R0 1 MX 2 MX 3 R0}

# Side channel east of the column, logic region south of it
set channel_x0 [expr {$sram_x + $sram_width + $halo}]
set logic_y1 [expr {$sram_y(3) - $halo}]
