# After global routing of the top

# Restore the clock rule where the global router dropped it
source $::env(RFI_FLOW_DIR)/gastropod_rfi/clock_rule.tcl
