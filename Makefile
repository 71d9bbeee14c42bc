# Gastropod-RFI flow targets

ROOT := $(abspath .)
BUILD ?= $(ROOT)/build/flow
VARIANT ?= base
NUM_CORES ?= 8
export TMPDIR ?= /tmp

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) WORK_HOME=$(BUILD)/$(1) \
  DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk FLOW_VARIANT=$(VARIANT) $(if $(filter gastropod_rfi,$(1)),$(TOP_PARTITION) RTL_DIR=$(TOP_RTL))
RESULTS = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(VARIANT)
LOGS = $(BUILD)/$(1)/logs/ihp-sg13g2/$(1)/$(VARIANT)
VIEWS = $(BUILD)/rfi_partition/views/$(VARIANT)

# The top is laid out on the committed partition views of the release (release 1.6's, from
# the partition build that the release repeats), so that it can be routed beside the
# partition's build, and its GDS takes the partition of VARIANT.
# TOP_VIEWS = $(VIEWS) builds the top on the partition of VARIANT instead.
TOP_VIEWS ?= $(ROOT)/views/rfi_partition_1.6
TOP_PARTITION = PARTITION_VIEWS=$(TOP_VIEWS) PARTITION_GDS=$(call RESULTS,rfi_partition)/6_final.gds
VIEW_STAGE ?= 3_place

# The top is built from the patched copy of its frozen RTL (mk/eco.mk, eco-source)
TOP_RTL ?= $(ECO_SRC)/rtl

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

# Flow of release 1.3 (the default), 1.2 (s11) or 1.1 (s9). Release 1.2 draws the clock
# trunks on Metal4 and Metal5 after the tree, and its ECO's setup repair resizes first.
# Release 1.3 also pads the clock tree's cells when the tree is legalized (sites on each
# side), lays the top's padding chains and tap feeds out a gap apart (um), and lets the
# trunk stage move trapped tree cells apart (rounds), and keeps the cuts of two nets on
# Via1 to Via4 and TopVia1 a margin (um) farther apart than the kit's minimum, which
# sign-off's extraction reads as one contact (added after run s12).
RELEASE_FLOW ?= 1.3
ifeq ($(RELEASE_FLOW),1.1)
DRAWN_TRUNKS ?= 0
export RFI_ECO_RESIZE_FIRST = 0
export RFI_TREE_PADDING = 0
export RFI_TREE_GAP = 0
export RFI_TRUNK_MOVES = 0
export RFI_CUT_SPACING_MARGIN = 0
else ifeq ($(RELEASE_FLOW),1.2)
DRAWN_TRUNKS ?= 1
export RFI_ECO_RESIZE_FIRST = 1
export RFI_TREE_PADDING = 0
export RFI_TREE_GAP = 0
export RFI_TRUNK_MOVES = 0
export RFI_CUT_SPACING_MARGIN = 0
else ifeq ($(RELEASE_FLOW),1.3)
DRAWN_TRUNKS ?= 1
export RFI_ECO_RESIZE_FIRST = 1
export RFI_TREE_PADDING ?= 2
export RFI_TREE_GAP ?= 2.4
export RFI_TRUNK_MOVES ?= 3
export RFI_CUT_SPACING_MARGIN ?= 0.01
else
$(error RELEASE_FLOW is 1.1, 1.2 or 1.3)
endif

# The drawing reads the tree stage's 4_1_cts.odb and writes 4_cts.odb, which the global
# route reads. With DRAWN_TRUNKS = 0 the routers route the trunks.
define DRAW_TRUNKS
	@if [ "$(DRAWN_TRUNKS)" = 1 ]; then \
	  echo "$(1): drawing the clock trunks"; \
	  RFI_FLOW_DIR=$(ROOT)/flow openroad -python -exit $(ROOT)/flow/common/draw_trunks.py \
	    $(call RESULTS,$(1))/4_1_cts.odb $(call RESULTS,$(1))/4_cts.odb \
	    > $(call LOGS,$(1))/4_2_trunks.log 2>&1; status=$$?; \
	  tail -8 $(call LOGS,$(1))/4_2_trunks.log; \
	  grep -q -e "^PASS: every trunk drawn" -e "^DONE: " $(call LOGS,$(1))/4_2_trunks.log && [ $$status = 0 ] || exit 1; \
	fi
endef

# The ECO as a level's last stage, in place, on sign-off's extraction of the routed layout.
# The extraction run is partial (--only), so its verdict is not judged here: the ECO needs
# its two SPEF files, and stops without them.
ECO_EXTRACTION = $(BUILD)/$(1)/eco_extraction/$(VARIANT)
define ECO_FINAL
	-signoff run signoff/$(1).toml -D variant=$(VARIANT) $(2) --only parasitics \
	  --out $(call ECO_EXTRACTION,$(1)) -j $(or $(SIGNOFF_JOBS),4)
	test -s $(call ECO_EXTRACTION,$(1))/parasitics/slow_1p08V_125C.spef
	test -s $(call ECO_EXTRACTION,$(1))/parasitics/fast_1p32V_m40C.spef
	cp $(call RESULTS,$(1))/6_final.odb $(call RESULTS,$(1))/5_eco_start.odb
	cp $(call RESULTS,$(1))/6_final.sdc $(call RESULTS,$(1))/5_eco_start.sdc
	rm -f $(call RESULTS,$(1))/6_1_fill.odb
	$(call ORFS,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  RFI_ECO_SPEF_SLOW=$(call ECO_EXTRACTION,$(1))/parasitics/slow_1p08V_125C.spef \
	  RFI_ECO_SPEF_FAST=$(call ECO_EXTRACTION,$(1))/parasitics/fast_1p32V_m40C.spef
	test -s $(call RESULTS,$(1))/6_1_fill.odb
	$(call ORFS,$(1)) do-6_report do-gds
	openroad -python -exit $(ROOT)/scripts/cut_pairs.py $(call RESULTS,$(1))/6_final.odb $(call LOGS,$(1))/6_cut_pairs.txt
endef

# Stages and checks of each level
include mk/partition.mk
include mk/top.mk

# Continuous integration
include mk/ci.mk
include mk/signoff_scripts.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/power.mk
include mk/load_shares.mk
include mk/formal.mk
