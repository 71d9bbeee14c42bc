# Top-level power grid

# Supply nets, the SRAMs' array and periphery supplies on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Offsets (to the strap's centre) put every Metal4 and Metal5 strap between two reserved tracks
# (Metal4 every 2.4 um from 0.96, Metal5 every 2.1 um from 0.84)
source $::env(RFI_FLOW_DIR)/gastropod_rfi/geometry.tcl

# Standard cell grid: rails, Metal4 and Metal5 straps, TopMetal1 pins. The TopMetal1
# straps continue the partitions' at the same pitch and offset.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.6 -pitch 48.0 -spacing 22.4 \
  -offset [expr {26.16 - $core_x0}]
# The Metal5 pair straddles one reserved track, so that both straps land in the two
# rows under the partitions, where pdngen would otherwise add straps off the track grid
add_pdn_stripe -grid core -layer Metal5 -width 1.4 -pitch 42.0 -spacing 0.7 \
  -offset [expr {10.29 - $core_y0}]
# Add a VDD strap beside the VSS strap in each channel between partitions. Without it
# pdngen repairs the channel with a VDD strap at its centre, which lies on a reserved track.
add_pdn_stripe -grid core -layer Metal4 -width 1.6 -pitch [expr {$partition_width + $channel}] -nets VDD \
  -offset [expr {$partition_x(0) + $partition_width + 9.36 - $core_x0}]
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 52.8 -spacing 22.4 \
  -offset [expr {$::env(RFI_PARTITION_X) + 40.0 - $core_x0}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: Metal5 across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -halo 2.1 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.4 -pitch 8.4 -spacing 2.8 -offset 1.89
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
