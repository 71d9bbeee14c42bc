# Partition pins

source $::env(RFI_FLOW_DIR)/rfi_partition/geometry.tcl
source $::env(RFI_FLOW_DIR)/common/pins.tcl

# Sample link along the south edge
place_edge_pins south [port_names {smp_ant* smp_ref* smp_beam* smp_chan* smp_first smp_intg* smp_valid smp_ready}] \
  $core_x0 $core_x1 {Metal2}

# Ports facing the top above the side channel
place_edge_pins north [port_names {bout_* stat_* intg_* cfg_* mem_* rst_core_n test_mode scan_en scan_in* scan_out*}] \
  $channel_x0 $core_x1 {Metal2 Metal4}

# Clock where the insertion estimate is lowest
set clock_layer [expr {$::env(RFI_CLOCK_EDGE) in {north south} ? "Metal2" : "Metal3"}]
place_edge_pins $::env(RFI_CLOCK_EDGE) [port_names clk_core] \
  [expr {$::env(RFI_CLOCK_AT) - 0.24}] [expr {$::env(RFI_CLOCK_AT) + 0.24}] $clock_layer
