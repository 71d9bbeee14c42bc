# After the partition's clock tree

source $::env(RFI_FLOW_DIR)/common/clock_sizes.tcl
rfi_size_clock_tree $::env(RFI_CLOCK_LEAF_CELL) $::env(RFI_CLOCK_BRANCH_CELL)
source $::env(RFI_FLOW_DIR)/common/clock_post.tcl
