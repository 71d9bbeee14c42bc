# Partition power grid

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
source $::env(RFI_FLOW_DIR)/rfi_partition/geometry.tcl

# RFI_PARTITION_GRID selects the released grid (straps) or the grid of Metal5 and TopMetal1
# alone (stacks), whose global route did not converge in runs g1 to g3
set stacked [expr {[info exists ::env(RFI_PARTITION_GRID)] && $::env(RFI_PARTITION_GRID) eq "stacks"}]

if {!$stacked} {
  # Standard cell grid: rails, Metal4 and Metal5 straps, TopMetal1 pins. The TopMetal1
  # pitch divides the partition step at the top, whose straps continue these.
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer Metal4 -width 1.6 -pitch 48.0 -spacing 22.4 \
    -offset [expr {26.16 - $core_x0}]
  add_pdn_stripe -grid core -layer Metal5 -width 1.4 -pitch 42.0 -spacing 19.6 \
    -offset [expr {24.99 - $core_y0}]
  add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 52.8 -spacing 22.4 \
    -offset [expr {40.0 - $core_x0}]
  add_pdn_connect -grid core -layers {Metal1 Metal4}
  add_pdn_connect -grid core -layers {Metal4 Metal5}
  add_pdn_connect -grid core -layers {Metal5 TopMetal1}
} else {
  # Standard cell grid: rails, Metal5 straps, TopMetal1 pins. The TopMetal1 pitch divides
  # the partition step at the top, whose straps continue these. Metal1 to Metal4 carry no
  # straps, so the rails reach TopMetal1 through the via stacks below.
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer Metal5 -width 1.4 -pitch 42.0 -spacing 19.6 \
    -offset [expr {24.99 - $core_y0}]
  add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 52.8 -spacing 22.4 \
    -offset [expr {40.0 - $core_x0}]
  add_pdn_connect -grid core -layers {Metal5 TopMetal1}
}

# SRAMs: Metal5 across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo 2.1 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 1.4 -pitch 8.4 -spacing 2.8 -offset 1.89
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

if {$stacked} {
  # Build the grid here, then clear its definitions so that the flow's own pdngen after
  # this script adds nothing. The stacks need the finished rails and straps.
  pdngen
  source $::env(RFI_FLOW_DIR)/rfi_partition/rail_stacks.tcl
  pdngen -reset
}
