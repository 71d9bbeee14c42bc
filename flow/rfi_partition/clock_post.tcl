# After the partition's clock tree

source $::env(RFI_FLOW_DIR)/rfi_partition/clock_sizes.tcl
source $::env(RFI_FLOW_DIR)/common/clock_post.tcl
