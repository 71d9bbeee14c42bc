# Clock pins

# Place the clock ports alone, as the ECO does on a routed database
source $::env(RFI_FLOW_DIR)/gastropod_rfi/geometry.tcl
source $::env(RFI_FLOW_DIR)/common/pins.tcl
place_pin_order $::env(RFI_FLOW_DIR)/gastropod_rfi/pin_order.csv clocks
