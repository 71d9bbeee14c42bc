# Before detailed routing

# Pad the placement rules' cells, and legalize the diodes of the last antenna
# round of global routing, which the repair leaves beside padded cells
source $::env(RFI_FLOW_DIR)/common/rules.tcl
detailed_placement

# Cut spacing that sign-off's extraction reads as apart (set again, should the
# database come from before global routing)
source $::env(RFI_FLOW_DIR)/common/cut_spacing.tcl

# Hold the drawn clock trunks as special nets while the router works
source $::env(RFI_FLOW_DIR)/common/trunk_hold.tcl
trunks_to_special
