# Partition power breakdown

.PHONY: power-breakdown power-breakdown-selftest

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
