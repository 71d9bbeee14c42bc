# Before global routing

# Layers and capacity, and padding for the repairs' legalization
source $::env(RFI_FLOW_DIR)/common/fastroute.tcl
source $::env(RFI_FLOW_DIR)/common/rules.tcl
source $::env(RFI_FLOW_DIR)/common/hold_tree.tcl

# Cut spacing that sign-off's extraction reads as apart, before the pin access
source $::env(RFI_FLOW_DIR)/common/cut_spacing.tcl

# Route the drawn clock trunks globally like any net for this stage
source $::env(RFI_FLOW_DIR)/common/trunk_hold.tcl
trunks_unrouted
