# After global placement

# Move the SRAM read flops to their pins, then stitch the chains
source $::env(RFI_FLOW_DIR)/rfi_partition/read_flops.tcl
source $::env(RFI_FLOW_DIR)/common/global_place_post.tcl
