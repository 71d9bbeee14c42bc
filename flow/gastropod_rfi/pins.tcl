# Top-level pins

source $::env(RFI_FLOW_DIR)/gastropod_rfi/geometry.tcl
source $::env(RFI_FLOW_DIR)/common/pins.tcl

# Place every group of the written pin order, the clocks too
place_pin_order $::env(RFI_FLOW_DIR)/gastropod_rfi/pin_order.csv
