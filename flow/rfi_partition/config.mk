# rfi_partition flow configuration

RFI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export RFI_FLOW_DIR := $(RFI_ROOT)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = rfi_partition
export DESIGN_NICKNAME = rfi_partition
export RFI_LEVEL = rfi_partition
export RFI_FLOW = 1
export RFI_ASYNC_INPUTS = rst_core_n

# Sources
export SYNTH_HDL_FRONTEND = slang
RTL_DIR ?= $(RFI_ROOT)/rtl
export VERILOG_FILES ?= $(addprefix $(RTL_DIR)/, \
  common/rfi_pkg.sv common/rfi_clock_gate.sv common/rfi_reset_sync.sv common/rfi_sram_512x64.sv \
  partition/rfi_input.sv partition/rfi_correlator.sv partition/rfi_updater.sv \
  partition/rfi_canceller.sv partition/rfi_memory_port.sv partition/rfi_partition.sv)
export SDC_FILE = $(RFI_ROOT)/constraints/rfi_partition.func.sdc

# SRAM views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# Repair at the slow and the fast corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Outline from the first placement at LANES = 1: (about 300,000 um2 of cells, 1.23 times the
# 243,528 um2 of synthesis as at LANES = 2, + 4 x 150,102 um2 of SRAM) / 0.52 = 1,731,500 um2.
# The width of 1032 um (side channel 233 um) follows from the top: with 24 um channels the
# partition step of 1056 um is 20 TopMetal1 pitches, and the 2:1 die leaves the north strip
# the area that the top needs. Both sides are multiples of five track pitches (2.4 um, 2.1 um).
export DIE_AREA ?= 0 0 1032.0 1677.9
export CORE_AREA ?= 4.8 7.56 1027.2 1673.7

# SRAM column against the north edge, from north: pin channel, SRAM 1 (MX), SRAM 0 (R0),
# shared pin channel, SRAM 2 (MX), SRAM 3 (R0), then the logic region
export RFI_NORTH_CHANNEL ?= 60.9
export RFI_SHARED_CHANNEL ?= 132.3
export RFI_SRAM_GAP ?= 4.2
export RFI_SRAM_HALO ?= 4.8
export TAPCELL_TCL = $(RFI_FLOW_DIR)/common/tapcell.tcl

# Clock pin edge and height, near the sinks' least mean distance on the east edge
export RFI_CLOCK_EDGE ?= east
export RFI_CLOCK_AT ?= 755.0

# Tracks, pins and grid
export MAKE_TRACKS = $(RFI_FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(RFI_FLOW_DIR)/common/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(RFI_FLOW_DIR)/common/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(RFI_FLOW_DIR)/common/global_route_post.tcl

# The global-route hook repairs antennas itself: the flow's own repair ends on a
# placement check that the last round's diodes fail beside padded cells
export SKIP_ANTENNA_REPAIR = 1
export FOOTPRINT_TCL = $(RFI_FLOW_DIR)/rfi_partition/pins.tcl
export MACRO_PLACEMENT_TCL = $(RFI_FLOW_DIR)/rfi_partition/macros.tcl
export PDN_TCL = $(RFI_FLOW_DIR)/rfi_partition/pdn.tcl
export POST_PDN_TCL = $(RFI_FLOW_DIR)/common/reserve_tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Scan flops before the grid; after global placement the SRAM read flops go to
# their pins and the chains are stitched
export POST_FLOORPLAN_TCL = $(RFI_FLOW_DIR)/common/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(RFI_FLOW_DIR)/rfi_partition/global_place_post.tcl
export RFI_SCAN_PORTS = 0:clk_core 1:clk_core 2:clk_core 3:clk_core

# Placement rules before every legalization: the clock, global-route and
# detailed-route hooks source them too
export PRE_GLOBAL_PLACE_TCL = $(RFI_FLOW_DIR)/common/rules.tcl
export PRE_RESIZE_TCL = $(RFI_FLOW_DIR)/common/rules.tcl
export PRE_DETAIL_PLACE_TCL = $(RFI_FLOW_DIR)/common/rules.tcl
export PRE_DETAIL_ROUTE_TCL = $(RFI_FLOW_DIR)/common/detail_route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(RFI_FLOW_DIR)/common/detail_route_post.tcl
export POST_DETAIL_PLACE_TCL = $(RFI_FLOW_DIR)/common/connect.tcl
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1

# Repair margins. Sign-off times one corner a session, which can pick another
# reference register for the port budgets than the flow's two corners do (90 ps seen),
# and its hold at minimum RC came out up to 29 ps under the flow's 0.03 ns margin, and
# 49 ps under the last repair round's 0.06 ns (an SRAM data pin, release 1.4).
export SETUP_SLACK_MARGIN ?= 0.1
export HOLD_SLACK_MARGIN ?= 0.1
export TNS_END_PERCENT ?= 100

# Repair slew and capacitance with margin: extracted at the slow corner's maximum RC,
# nets that the global route's estimate had within Liberty's limits came out up to
# 29% over the capacitance limit and 23% over the slew limit
export CAP_MARGIN ?= 30
export SLEW_MARGIN ?= 25

# Clock tree: IHP's fanout limit of 8 binds the leaves; repair follows in the hook.
# No dummy loads, since an inverter on a leaf net makes it a trunk under the clock rule.
export CTS_CLUSTER_SIZE ?= 8
export CTS_BUF_DISTANCE ?= 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(RFI_FLOW_DIR)/common/clock_pre.tcl
export POST_CTS_TCL = $(RFI_FLOW_DIR)/rfi_partition/clock_post.tcl

# Tree cells by level: leaves of up to eight flops and the branches above them take
# smaller buffers than the tree builder's sg13g2_buf_16, for the clock power
export RFI_CLOCK_LEAF_CELL ?= sg13g2_buf_2
export RFI_CLOCK_BRANCH_CELL ?= sg13g2_buf_8
export RFI_SDC = $(SDC_FILE)

# Fill without decap cells, which break Metal1 spacing in this kit
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
