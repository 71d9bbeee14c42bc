# Partition pins

source $::env(RFI_FLOW_DIR)/rfi_partition/geometry.tcl
source $::env(RFI_FLOW_DIR)/common/pins.tcl

# Place every group of the written pin order
place_pin_order $::env(RFI_FLOW_DIR)/rfi_partition/pin_order.csv
