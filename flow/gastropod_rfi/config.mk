# gastropod_rfi flow configuration

RFI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RFI_FLOW_DIR := $(RFI_ROOT)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
PARTITION_VIEWS ?= $(RFI_ROOT)/build/flow/rfi_partition/views/$(FLOW_VARIANT)
PARTITION_GDS ?= $(RFI_ROOT)/build/flow/rfi_partition/results/ihp-sg13g2/rfi_partition/$(notdir $(PARTITION_VIEWS))/6_final.gds

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = gastropod_rfi
export DESIGN_NICKNAME = gastropod_rfi
export RFI_LEVEL = gastropod_rfi
export RFI_FLOW = 1
export RFI_ASYNC_INPUTS = rst_core_n rst_ctrl_n

# Sources; the partition is known only by its views
export SYNTH_HDL_FRONTEND = slang
RTL_DIR ?= $(RFI_ROOT)/rtl
export VERILOG_FILES ?= $(addprefix $(RTL_DIR)/, \
  common/rfi_pkg.sv common/rfi_clock_gate.sv common/rfi_reset_sync.sv common/rfi_sram_256x32.sv \
  top/rfi_axi_slave.sv top/rfi_control_bridge.sv top/rfi_registers.sv top/rfi_reciprocal.sv \
  top/rfi_sequencer.sv top/rfi_fetch_router.sv top/rfi_vis_corrector.sv top/gastropod_rfi.sv)
export SDC_FILE = $(RFI_ROOT)/constraints/gastropod_rfi.func.sdc

# SRAM and partition views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_VIEWS)/rfi_partition.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/rfi_partition_typ.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(PARTITION_GDS)
export LOAD_ADDITIONAL_FILES = 0

# Repair at the slow and the fast corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/rfi_partition_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/rfi_partition_fast.lib

# Synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Outline: four partitions of 1032 um with 24 um channels and 12 um margins, 2:1.
# Two rows under the partitions take the sample link port buffers.
export DIE_AREA ?= 0 0 4224.0 2112.0
export CORE_AREA ?= 12.0 7.56 4212.0 2104.2
export RFI_PARTITION_X ?= 12.0
export RFI_PARTITION_Y ?= 21.0
export RFI_PARTITION_CHANNEL ?= 24.0
export RFI_SRAM_HALO ?= 4.8
export RFI_SRAM_CLEARANCE ?= 40.0
export TAPCELL_TCL = $(RFI_FLOW_DIR)/gastropod_rfi/tapcell.tcl

# Tracks, pins and grid
export MAKE_TRACKS = $(RFI_FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(RFI_FLOW_DIR)/common/fastroute.tcl
export FOOTPRINT_TCL = $(RFI_FLOW_DIR)/gastropod_rfi/pins.tcl
export MACRO_PLACEMENT_TCL = $(RFI_FLOW_DIR)/gastropod_rfi/macros.tcl
export PDN_TCL = $(RFI_FLOW_DIR)/gastropod_rfi/pdn.tcl
export POST_PDN_TCL = $(RFI_FLOW_DIR)/gastropod_rfi/pdn_join.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Scan flops before the grid, the top's own chains after global placement
export POST_FLOORPLAN_TCL = $(RFI_FLOW_DIR)/common/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(RFI_FLOW_DIR)/common/global_place_post.tcl
export RFI_SCAN_PORTS = 16:clk_core 17:clk_core 18:clk_core 19:clk_core 20:clk_core 21:clk_core 22:clk_core 23:clk_core 24:clk_ctrl

# Placement rules before every legalization
export PRE_GLOBAL_PLACE_TCL = $(RFI_FLOW_DIR)/common/rules.tcl
export PRE_RESIZE_TCL = $(RFI_FLOW_DIR)/common/rules.tcl
export PRE_DETAIL_PLACE_TCL = $(RFI_FLOW_DIR)/common/rules.tcl
export POST_DETAIL_PLACE_TCL = $(RFI_FLOW_DIR)/common/connect.tcl
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1

# Repair margins. Setup aims 0.4 ns above zero at the top: its goal of +0.1 ns and the gap
# between the flow and sign-off's extraction, which on release 1.6's first top (p16c) was
# +0.196 ns at global route against -0.053 ns extracted before the final rounds. Hold as
# in the partition, since sign-off times one corner a session.
export SETUP_SLACK_MARGIN ?= 0.4
export HOLD_SLACK_MARGIN ?= 0.06
export TNS_END_PERCENT ?= 100
export CAP_MARGIN ?= 30
export SLEW_MARGIN ?= 25

# Clock tree: a scripted trunk and H to the partitions and the top's tap buffers, leaf
# trees under the taps. IHP's fanout limit of 8 binds the leaves; repair follows in the hook.
export CTS_CLUSTER_SIZE ?= 8
export CTS_BUF_DISTANCE ?= 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RFI_FLOW_DIR)/gastropod_rfi/clock_pre.tcl
export RFI_TRUNK_BUFFER ?= sg13g2_buf_16
export RFI_TRUNK_STEP ?= 700
export RFI_TRUNK_HEIGHT ?= 60
export RFI_CLOCK_SECTIONS ?= 8
export RFI_CLOCK_PAD_TOLERANCE ?= 0.04
export POST_CTS_TCL = $(RFI_FLOW_DIR)/gastropod_rfi/clock_post.tcl

# Tree builder's leaves and the branches above them, sized to their loads in clock_post.tcl.
# A leaf drives at most eight flops within the cluster's reach. With sg13g2_buf_16 at every
# level the tree builder's buffers drew 22.6 of the top's own 47.3 mW on the workload
# (estimated at the clock tree stage). An empty leaf cell leaves the tree as built.
export RFI_TOP_CLOCK_LEAF_CELL ?= sg13g2_buf_2
export RFI_TOP_CLOCK_BRANCH_CELL ?= sg13g2_buf_8

# Clock wire estimate in ohm and pF per um: the double-width Metal4 and Metal5 of the
# trunks (0.103 ohm per square at 0.4 um). With the platform's clock wire, ten times as
# resistive, the 700 um trunk runs read 0.6 ns slower than extracted, and the taps were
# padded against a wrong partition arrival (clk_ctrl 0.7 ns after clk_core in t2).
export RFI_CLOCK_WIRE_RC ?= 2.6e-04 9.3e-05
export RFI_SDC = $(SDC_FILE)

# Mean register clock latency inside the partition from its clock input at the slow
# corner, which the top's own registers are padded to follow. Release 1.6's partition
# (p16c) measures 1.538 / 1.713 / 1.950 ns (min, mean, max) in release 1.5's top with
# sign-off's extraction (clock report), against 1.68 ns for the partitions before.
export RFI_PARTITION_LATENCY_SLOW ?= 1.713

# Final rounds on sign-off's extraction: no sg13g2_buf_1 in their repair, which times its
# new nets by wire load. On release 1.6's first top (p16c) those rounds' sg13g2_buf_1 fanout
# buffers drove 160 to 207 fF once routed, 0.9 to 1.1 ns each, and setup missed by 0.42 ns.
export RFI_ECO_DONT_USE ?= sg13g2_buf_1

# Global route: padding, layers and antenna diodes at the partition pins, and the clock rule again after it
export PRE_GLOBAL_ROUTE_TCL = $(RFI_FLOW_DIR)/gastropod_rfi/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(RFI_FLOW_DIR)/gastropod_rfi/global_route_post.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed route: padding, then the clock trunks alone before the other nets
export PRE_DETAIL_ROUTE_TCL = $(RFI_FLOW_DIR)/common/detail_route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(RFI_FLOW_DIR)/common/detail_route_post.tcl

# Fill without decap cells, which break Metal1 spacing in this kit
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
