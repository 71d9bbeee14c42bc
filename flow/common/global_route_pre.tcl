# Before global routing

# Layers and capacity, and padding for the repairs' legalization
source $::env(RFI_FLOW_DIR)/common/fastroute.tcl
source $::env(RFI_FLOW_DIR)/common/rules.tcl
source $::env(RFI_FLOW_DIR)/common/hold_tree.tcl
