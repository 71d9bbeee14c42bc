# Functional ECO of the released top

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cut spacing that sign-off's extraction reads as apart, for pin access and routes
source $::env(RFI_FLOW_DIR)/common/cut_spacing.tcl

# Note the released layout and start the round
source $::env(RFI_FLOW_DIR)/gastropod_rfi/eco/procs.tcl
start_round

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
