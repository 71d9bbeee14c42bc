# After global placement

# Stitch the scan chains by location and connect the supplies of added cells
source $::env(RFI_FLOW_DIR)/common/scan_stitch.tcl
source $::env(RFI_FLOW_DIR)/common/connect.tcl
