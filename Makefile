# Gastropod-RFI flow targets

ROOT := $(abspath .)
BUILD ?= $(ROOT)/build/flow
NUM_CORES ?= 8
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) WORK_HOME=$(BUILD)/$(1) \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk FLOW_VARIANT=$(or $(VARIANT),base)

.PHONY: partition-synth partition-floorplan partition-place

partition-synth:
	$(call ORFS,rfi_partition) synth

partition-floorplan:
	$(call ORFS,rfi_partition) floorplan

partition-place:
	$(call ORFS,rfi_partition) place
