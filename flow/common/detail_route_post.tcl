# After detailed routing

# Write the drawn clock trunks back as signal wire
source $::env(RFI_FLOW_DIR)/common/trunk_hold.tcl
trunks_to_signal
