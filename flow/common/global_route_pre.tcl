# Before global routing

# Layers and capacity, and padding for the repairs' legalization
source $::env(RFI_FLOW_DIR)/common/fastroute.tcl
source $::env(RFI_FLOW_DIR)/common/rules.tcl
source $::env(RFI_FLOW_DIR)/common/hold_tree.tcl

# Route the drawn clock trunks globally like any net for this stage
source $::env(RFI_FLOW_DIR)/common/trunk_hold.tcl
trunks_unrouted
