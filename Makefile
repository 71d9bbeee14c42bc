# Gastropod-RFI flow targets

ROOT := $(abspath .)
BUILD ?= $(ROOT)/build/flow
VARIANT ?= base
NUM_CORES ?= 8
export TMPDIR ?= /tmp

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) WORK_HOME=$(BUILD)/$(1) \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk FLOW_VARIANT=$(VARIANT)
RESULTS = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(VARIANT)
LOGS = $(BUILD)/$(1)/logs/ihp-sg13g2/$(1)/$(VARIANT)
VIEWS = $(BUILD)/rfi_partition/views/$(VARIANT)
VIEW_STAGE ?= 3_place

.PHONY: partition-synth partition-floorplan partition-global partition-place partition-views \
  partition-cts partition-grt partition-route partition-final partition-clock top-clock \
  partition-check partition-ci-check partition-early partition-clean partition-timing top-timing \
  top-synth top-floorplan top-global top-place top-check top-ci-check top-early top-clean partition-repair top-repair \
  check-selftest ci-flow

# Partition stages, each saving its database under build/flow/rfi_partition
partition-synth:
	$(call ORFS,rfi_partition) synth

partition-floorplan:
	$(call ORFS,rfi_partition) floorplan

partition-global:
	$(call ORFS,rfi_partition) $(call RESULTS,rfi_partition)/3_3_place_gp.odb

partition-place:
	$(call ORFS,rfi_partition) place

# Clock tree, global route alone, routing with fill, then the final database and GDS
partition-cts:
	$(call ORFS,rfi_partition) cts

partition-grt:
	$(call ORFS,rfi_partition) grt

partition-route:
	$(call ORFS,rfi_partition) route

partition-final:
	$(call ORFS,rfi_partition) finish

# Restart from a stage: make partition-clean STAGE=floorplan (synth, floorplan, place, cts, route, finish)
partition-clean:
	$(call ORFS,rfi_partition) clean_$(STAGE)

# Timing views and abstract, one corner a session
partition-views:
	for corner in slow typ fast; do \
	  case $$corner in slow) libs='$$(SLOW_LIB_FILES)';; fast) libs='$$(FAST_LIB_FILES)';; *) libs='$$(LIB_FILES)';; esac; \
	  $(call ORFS,rfi_partition) run RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    RFI_VIEW_CORNER=$$corner "RFI_VIEW_LIBS=$$libs" RFI_VIEW_DIR=$(VIEWS) \
	    RFI_VIEW_ODB=$(call RESULTS,rfi_partition)/$(VIEW_STAGE).odb \
	    RFI_VIEW_SPEF=$(call RESULTS,rfi_partition)/$(VIEW_STAGE).spef || exit 1; \
	  test -s $(VIEWS)/rfi_partition_$$corner.lib || exit 1; \
	done
	test -s $(VIEWS)/rfi_partition.lef

partition-check:
	python3 scripts/check_floorplan.py rfi_partition $(call RESULTS,rfi_partition)/3_place.odb

# Top stages, on the partition's views
top-synth:
	$(call ORFS,gastropod_rfi) synth

top-floorplan:
	$(call ORFS,gastropod_rfi) floorplan

top-global:
	$(call ORFS,gastropod_rfi) $(call RESULTS,gastropod_rfi)/3_3_place_gp.odb

top-place:
	$(call ORFS,gastropod_rfi) place

# Setup repair after placement, kept as 3_6_place_repair_timing beside 3_place
partition-repair:
	$(call ORFS,rfi_partition) place_repair_timing

top-repair:
	$(call ORFS,gastropod_rfi) place_repair_timing

top-clean:
	$(call ORFS,gastropod_rfi) clean_$(STAGE)

top-check:
	python3 scripts/check_floorplan.py gastropod_rfi $(call RESULTS,gastropod_rfi)/3_place.odb

# Unconstrained endpoints, constraints that match nothing, illegal macros, loose supplies
STAGE_ODB ?= 3_3_place_gp
define CI_CHECK
	$(call ORFS,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
	  RFI_CHECK_ODB=$(call RESULTS,$(1))/$(STAGE_ODB).odb
	@if grep -E "STA-[0-9]+\].* not found|Error:|\[ERROR" $(call LOGS,$(1))/ci_check.log; then \
	  echo "FAIL: constraints name objects that do not exist, or the check stopped"; exit 1; fi
	@grep -q "CI checks: 0 failing" $(call LOGS,$(1))/ci_check.log || { echo "FAIL: see $(call LOGS,$(1))/ci_check.log"; exit 1; }
	@echo "PASS: $(1) constraints, macros and supplies"
endef

partition-ci-check:
	$(call CI_CHECK,rfi_partition)

top-ci-check:
	$(call CI_CHECK,gastropod_rfi)

# Placement timing of each sign-off mode and corner, one session each, summary in timing_summary.txt
define TIMING
	rm -f $(call LOGS,$(1))/timing_summary.txt
	for mode in func shift; do for corner in slow fast; do \
	  case $$corner in slow) libs='$$(SLOW_LIB_FILES)';; *) libs='$$(FAST_LIB_FILES)';; esac; \
	  $(call ORFS,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$${mode}_$$corner \
	    RFI_CHECK_ODB=$(call RESULTS,$(1))/$(or $(STAGE_ODB_TIMING),3_place).odb RFI_MODE=$$mode RFI_CORNER=$$corner \
	    RFI_MODE_SDC=$(ROOT)/constraints/$(1).$$mode.sdc "RFI_CORNER_LIBS=$$libs" > /dev/null || exit 1; \
	  grep -h "^SUMMARY" $(call LOGS,$(1))/timing_$${mode}_$$corner.log >> $(call LOGS,$(1))/timing_summary.txt || exit 1; \
	done; done
	cat $(call LOGS,$(1))/timing_summary.txt
endef

partition-timing:
	$(call TIMING,rfi_partition)

# Clock latencies of the built tree at each corner, one session each
define CLOCK_REPORT
	for corner in slow fast; do \
	  case $$corner in slow) libs='$$(SLOW_LIB_FILES)';; *) libs='$$(FAST_LIB_FILES)';; esac; \
	  $(call ORFS,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/report_clock.tcl RUN_LOG_NAME_STEM=clock_$$corner \
	    RFI_CHECK_ODB=$(call RESULTS,$(1))/$(or $(STAGE_ODB_TIMING),4_cts).odb RFI_CORNER=$$corner \
	    RFI_CHECK_SPEF=$(call RESULTS,$(1))/$(or $(STAGE_ODB_TIMING),4_cts).spef \
	    RFI_MODE_SDC=$(ROOT)/constraints/$(1).func.sdc "RFI_CORNER_LIBS=$$libs" > /dev/null || exit 1; \
	  grep -h "^CLOCK\|^MACRO\|^TREE" $(call LOGS,$(1))/clock_$$corner.log || exit 1; \
	done
endef

partition-clock:
	$(call CLOCK_REPORT,rfi_partition)

top-clock:
	$(call CLOCK_REPORT,gastropod_rfi)

top-timing:
	$(call TIMING,gastropod_rfi)

# Sign-off's early checks, each level in its own folder
partition-early:
	signoff run signoff/rfi_partition.toml --early $(call RESULTS,rfi_partition)/$(or $(STAGE_ODB),3_3_place_gp).odb \
	  --out build/flow/early/rfi_partition

top-early:
	signoff run signoff/gastropod_rfi.toml --early $(call RESULTS,gastropod_rfi)/1_2_yosys.v \
	  --out build/flow/early/gastropod_rfi

# The check script must catch every defect it is shown
check-selftest:
	python3 scripts/check_floorplan.py rfi_partition $(call RESULTS,rfi_partition)/3_place.odb --self-test

# CI: partition through global placement with its checks, views from there for the top's
# synthesis, early sign-off of both levels, every stage from an empty variant
ci-flow: VARIANT = ci
ci-flow:
	rm -rf $(foreach level,rfi_partition gastropod_rfi,$(foreach kind,results logs reports objects,\
	  $(BUILD)/$(level)/$(kind)/ihp-sg13g2/$(level)/ci)) $(BUILD)/rfi_partition/views/ci
	$(MAKE) partition-synth partition-global VARIANT=ci
	$(MAKE) partition-ci-check VARIANT=ci
	python3 scripts/check_floorplan.py rfi_partition $(call RESULTS,rfi_partition)/3_3_place_gp.odb --stage global
	$(MAKE) partition-views VARIANT=ci VIEW_STAGE=3_3_place_gp
	$(MAKE) top-synth VARIANT=ci
	$(MAKE) partition-early VARIANT=ci
	$(MAKE) top-early VARIANT=ci

# Continuous integration
include mk/ci.mk
include mk/signoff_scripts.mk
