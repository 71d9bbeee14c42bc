# Power breakdown and estimate

.PHONY: power-breakdown power-breakdown-selftest power-estimate

# POWER_LEVEL is the sign-off run to break down (rfi_partition or gastropod_rfi). At the top each partition counts with the partition's own run,
# POWER_PARTITION_SIGNOFF, and its pins are read from the views of VARIANT.
POWER_LEVEL ?= rfi_partition
POWER_SIGNOFF ?= $(ROOT)/build/signoff/$(POWER_LEVEL)
ifeq ($(POWER_LEVEL),rfi_partition)
POWER_NETLIST ?= $(call RESULTS,rfi_partition)/6_final.v
POWER_OUT ?= $(ROOT)/build/checks/$(VARIANT)/power_breakdown.rst
POWER_INPUTS = --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST)
else
POWER_NETLIST ?= $(call RESULTS,gastropod_rfi)/6_final.v
POWER_PARTITION_SIGNOFF ?= $(ROOT)/build/signoff/rfi_partition
POWER_LIBERTY ?= $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(VIEWS)/rfi_partition_typ.lib
POWER_OUT ?= $(ROOT)/build/checks/$(VARIANT)/power_breakdown_$(POWER_LEVEL).rst
POWER_INPUTS = --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --partition-signoff $(POWER_PARTITION_SIGNOFF) \
  $(foreach lib,$(POWER_LIBERTY),--liberty $(lib))
endif

# Sign-off power by class, unit and register group on the workload
power-breakdown:
	python3 $(ROOT)/scripts/power_breakdown.py $(POWER_INPUTS) --out $(POWER_OUT)

# Broken copies of the inputs must each stop the breakdown
power-breakdown-selftest:
	python3 $(ROOT)/scripts/power_breakdown.py $(POWER_INPUTS) --self-test

# Power and clock latency of a database before routing: power at the typical corner with
# a workload's activity by pin name (a sign-off run's activity.tcl), latency at all three.
# POWER_TRY_LEAF and POWER_TRY_BRANCH size the tree's leaves and branches on the copy read.
# POWER_ESTIMATE_LEVEL=gastropod_rfi estimates the top on the partition views that its flow reads,
# with its flow's clock wire and partition latency, and each tap's padding delay.
POWER_ESTIMATE_LEVEL ?= rfi_partition
ifeq ($(POWER_ESTIMATE_LEVEL),gastropod_rfi)
POWER_ODB ?= $(call RESULTS,gastropod_rfi)/4_cts.odb
POWER_ACTIVITY ?= $(ROOT)/build/signoff/gastropod_rfi/activity/activity.tcl
POWER_ESTIMATE ?= $(ROOT)/build/checks/$(VARIANT)/power_estimate_top
POWER_TOP_SETTING = $(shell sed -n 's/^export $(1) ?= //p' $(ROOT)/flow/gastropod_rfi/config.mk)
POWER_ESTIMATE_ENV = RFI_BLOCK_VIEWS=$(TOP_VIEWS) RFI_PARTITION_LATENCY_SLOW="$(call POWER_TOP_SETTING,RFI_PARTITION_LATENCY_SLOW)" \
  RFI_CLOCK_WIRE_RC="$(call POWER_TOP_SETTING,RFI_CLOCK_WIRE_RC)"
POWER_ESTIMATE_LINES = 5 3 2
else
POWER_ODB ?= $(call RESULTS,rfi_partition)/4_cts.odb
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_ESTIMATE ?= $(ROOT)/build/checks/$(VARIANT)/power_estimate
POWER_ESTIMATE_ENV =
POWER_ESTIMATE_LINES = 3 1 1
endif
POWER_TRY_LEAF ?=
POWER_TRY_BRANCH ?= $(POWER_TRY_LEAF)
power-estimate:
	mkdir -p $(POWER_ESTIMATE)
	@status=0; set -- $(POWER_ESTIMATE_LINES); for corner in typ slow fast; do \
	  RFI_FLOW_DIR=$(ROOT)/flow RFI_ODB=$(POWER_ODB) RFI_SDC=$(ROOT)/constraints/$(POWER_ESTIMATE_LEVEL).func.sdc \
	    RFI_CORNER=$$corner RFI_ACTIVITY=$(POWER_ACTIVITY) RFI_TRY_LEAF_CELL=$(POWER_TRY_LEAF) \
	    RFI_TRY_BRANCH_CELL=$(POWER_TRY_BRANCH) $(POWER_ESTIMATE_ENV) openroad -exit $(ROOT)/scripts/power_estimate.tcl \
	    > $(POWER_ESTIMATE)/$$corner.log 2>&1 || status=1; \
	  grep -h "^Clock tree buffers sized\|^LATENCY\|^Head\|^PADDING\|^Pins with\|^POWER" $(POWER_ESTIMATE)/$$corner.log; \
	  wanted=$$1; shift; \
	  found=$$(grep -c "^LATENCY\|^PADDING\|^Pins with\|^POWER" $(POWER_ESTIMATE)/$$corner.log); \
	  if [ "$$found" != "$$wanted" ]; then \
	    tail -3 $(POWER_ESTIMATE)/$$corner.log; echo "FAIL: power estimate $$corner: $$found result lines, not $$wanted"; status=1; fi; \
	done; exit $$status
