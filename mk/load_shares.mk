# Register group load shares

.PHONY: load-shares load-shares-selftest

ROOT ?= $(abspath .)
LOAD_SHARES_OUT ?= $(ROOT)/build/checks/load_shares
LOAD_SHARES_RTL ?= $(ROOT)/rtl
LOAD_SHARES_REVISION ?=
LOAD_SHARES_THREADS ?= 2

# Load conditions of the partition's register groups and how often they are true and change on
# the workload. LOAD_SHARES_REVISION takes rtl/ of a commit in place of LOAD_SHARES_RTL.
load-shares:
	python3 $(ROOT)/scripts/load_shares.py --work $(LOAD_SHARES_OUT) --threads $(LOAD_SHARES_THREADS) \
	  $(if $(LOAD_SHARES_REVISION),--revision $(LOAD_SHARES_REVISION),--rtl $(LOAD_SHARES_RTL))

# Broken copies of the last run's log must each be refused
load-shares-selftest:
	python3 $(ROOT)/scripts/load_shares.py --log $(LOAD_SHARES_OUT)/run.log --self-test
