# Partition power breakdown

.PHONY: power-breakdown power-breakdown-selftest power-estimate

POWER_SIGNOFF ?= $(ROOT)/build/signoff/rfi_partition
POWER_NETLIST ?= $(call RESULTS,rfi_partition)/6_final.v
POWER_OUT ?= $(ROOT)/build/checks/$(VARIANT)/power_breakdown.rst
POWER_INPUTS = --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST)

# Sign-off power by class, unit and register group on the workload
power-breakdown:
	python3 $(ROOT)/scripts/power_breakdown.py $(POWER_INPUTS) --out $(POWER_OUT)

# Broken copies of the inputs must each stop the breakdown
power-breakdown-selftest:
	python3 $(ROOT)/scripts/power_breakdown.py $(POWER_INPUTS) --self-test

# Power and clock latency of a database before routing: power at the typical corner with
# a workload's activity by pin name (a sign-off run's activity.tcl), latency at all three.
# POWER_TRY_LEAF and POWER_TRY_BRANCH size the tree's leaves and branches on the copy read.
POWER_ODB ?= $(call RESULTS,rfi_partition)/4_cts.odb
POWER_ACTIVITY ?= $(POWER_SIGNOFF)/activity/activity.tcl
POWER_ESTIMATE ?= $(ROOT)/build/checks/$(VARIANT)/power_estimate
POWER_TRY_LEAF ?=
POWER_TRY_BRANCH ?= $(POWER_TRY_LEAF)
power-estimate:
	mkdir -p $(POWER_ESTIMATE)
	@status=0; for corner in typ slow fast; do \
	  RFI_FLOW_DIR=$(ROOT)/flow RFI_ODB=$(POWER_ODB) RFI_SDC=$(ROOT)/constraints/rfi_partition.func.sdc \
	    RFI_CORNER=$$corner RFI_ACTIVITY=$(POWER_ACTIVITY) RFI_TRY_LEAF_CELL=$(POWER_TRY_LEAF) \
	    RFI_TRY_BRANCH_CELL=$(POWER_TRY_BRANCH) openroad -exit $(ROOT)/scripts/power_estimate.tcl \
	    > $(POWER_ESTIMATE)/$$corner.log 2>&1 || status=1; \
	  grep -h "^Clock tree buffers sized\|^LATENCY\|^Pins with\|^POWER" $(POWER_ESTIMATE)/$$corner.log; \
	  wanted=$$([ $$corner = typ ] && echo 3 || echo 1); \
	  found=$$(grep -c "^LATENCY\|^Pins with\|^POWER" $(POWER_ESTIMATE)/$$corner.log); \
	  if [ "$$found" != "$$wanted" ]; then \
	    tail -3 $(POWER_ESTIMATE)/$$corner.log; echo "FAIL: power estimate $$corner: $$found result lines, not $$wanted"; status=1; fi; \
	done; exit $$status
