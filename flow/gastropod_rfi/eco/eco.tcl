# Functional ECO of the released top

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cut spacing that sign-off's extraction reads as apart, for pin access and routes
source $::env(RFI_FLOW_DIR)/common/cut_spacing.tcl

# Note the released cells, places and nets' pins
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  foreach pin [$net getBTerms] {
    lappend pins [$pin getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Hold the drawn trunks and their cells, and free the fill sites
source $::env(RFI_FLOW_DIR)/common/trunk_hold.tcl
set trunks [dict create]
foreach net [trunk_nets] {
  dict set trunks [$net getName] [net_pins $net]
}
puts "Drawn clock trunks held: [dict size $trunks]"
remove_fillers
source $::env(RFI_FLOW_DIR)/common/rules.tcl

# Start the incremental global route before the edits, so that it sees them
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock Metal4-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set_global_routing_layer_adjustment $layer 0.0
}
global_route -start_incremental

source $::env(RFI_FLOW_DIR)/gastropod_rfi/eco/netlist.tcl
orfs_write_db $::env(RESULTS_DIR)/eco_1_netlist.odb

source $::env(RFI_FLOW_DIR)/gastropod_rfi/eco/place.tcl
orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb

source $::env(RFI_FLOW_DIR)/gastropod_rfi/eco/scan_clock.tcl
orfs_write_db $::env(RESULTS_DIR)/eco_3_scan_clock.odb

source $::env(RFI_FLOW_DIR)/gastropod_rfi/eco/repair.tcl
orfs_write_db $::env(RESULTS_DIR)/eco_4_repair.odb

source $::env(RFI_FLOW_DIR)/gastropod_rfi/eco/route.tcl
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
