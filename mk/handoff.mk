# Hand-off views of both levels and their check

.PHONY: handoff handoff-partition handoff-top handoff-check handoff-check-level

HANDOFF_OUT ?= $(ROOT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)/work
HANDOFF_THREADS ?= 4
SIGNOFF_OUT ?= $(ROOT)/build/signoff
PIN_ORDER_LIST ?= $(ROOT)/doc/pin_order_LEVEL.csv
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# A setting of a level's flow configuration, with the partition's views taken from the hand-off
FLOW_SETTING = $$($(call ORFS,$(1)) PARTITION_VIEWS=$(HANDOFF_OUT)/rfi_partition print-$(2) | sed -n 's/^$(2): *//p')

# Run one hand-off script in its own session, its log in the work folder
define HANDOFF_SESSION
	$(2) $(HANDOFF_OPENROAD) $(ROOT)/scripts/handoff/$(3) > $(HANDOFF_WORK)/$(1)/$(4).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$(4).log; echo "FAIL: $(1): $(3) stopped, see $(HANDOFF_WORK)/$(1)/$(4).log"; exit 1; }; \
	grep -h -e "^Wrote" -e "^Lifted" -e "^Clock insertion" -e "now on the hand-off" -e "^clk_" $(HANDOFF_WORK)/$(1)/$(4).log || true
endef

# The top's layout and sign-off
HANDOFF_TOP_VARIANT ?= $(VARIANT)
HANDOFF_TOP_SIGNOFF ?= gastropod_rfi
HANDOFF_RESULTS = $(if $(filter gastropod_rfi,$(1)),$(BUILD)/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$(HANDOFF_TOP_VARIANT),$(call RESULTS,$(1)))
HANDOFF_SIGNOFF = $(SIGNOFF_OUT)/$(if $(filter gastropod_rfi,$(1)),$(HANDOFF_TOP_SIGNOFF),$(1))

# Every view of a level from its routed database and sign-off's extraction
define HANDOFF_LEVEL
	@echo "$(1): hand-off views of $(VARIANT) into $(HANDOFF_OUT)/$(1)"
	@for file in $(call HANDOFF_RESULTS,$(1))/6_final.odb $(call HANDOFF_RESULTS,$(1))/6_final.gds \
	  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(call HANDOFF_SIGNOFF,$(1))/parasitics/$(corner).spef); do \
	  test -s $$file || { echo "FAIL: $(1): $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF_OUT)/$(1) $(HANDOFF_WORK)/$(1)
	cp $(call HANDOFF_RESULTS,$(1))/6_final.gds $(HANDOFF_OUT)/$(1)/$(1).gds
	cp $(call HANDOFF_SIGNOFF,$(1))/parasitics/slow_1p08V_125C.spef $(HANDOFF_OUT)/$(1)/$(1)_slow_1p08V_125C.spef
	cp $(call HANDOFF_SIGNOFF,$(1))/parasitics/fast_1p32V_m40C.spef $(HANDOFF_OUT)/$(1)/$(1)_fast_1p32V_m40C.spef
	@echo "$(1): netlists, abstract and SRAM list"
	@$(call HANDOFF_SESSION,$(1),RFI_HANDOFF_LEVEL=$(1) RFI_HANDOFF_ODB=$(call HANDOFF_RESULTS,$(1))/6_final.odb \
	  RFI_HANDOFF_DIR=$(HANDOFF_OUT)/$(1) RFI_HANDOFF_WORK=$(HANDOFF_WORK)/$(1) \
	  RFI_HANDOFF_PARTITION_DIR=$(HANDOFF_OUT)/rfi_partition,layout_views.tcl,layout_views)
	@for corner in slow typ fast; do \
	  echo "$(1): Liberty $$corner"; \
	  case $$corner in \
	    slow) libs="$(call FLOW_SETTING,$(1),SLOW_LIB_FILES)"; spef=slow_1p08V_125C;; \
	    fast) libs="$(call FLOW_SETTING,$(1),FAST_LIB_FILES)"; spef=fast_1p32V_m40C;; \
	    *) libs="$(call FLOW_SETTING,$(1),LIB_FILES)"; spef=typ_1p20V_25C;; \
	  esac; \
	  $(call HANDOFF_SESSION,$(1),RFI_HANDOFF_LEVEL=$(1) RFI_HANDOFF_CORNER=$$corner RFI_HANDOFF_LIBS="$$libs" \
	    RFI_HANDOFF_ODB=$(call HANDOFF_RESULTS,$(1))/6_final.odb RFI_HANDOFF_SPEF=$(call HANDOFF_SIGNOFF,$(1))/parasitics/$$spef.spef \
	    RFI_HANDOFF_SDC=$(ROOT)/constraints/$(1).func.sdc RFI_HANDOFF_DIR=$(HANDOFF_OUT)/$(1) \
	    RFI_HANDOFF_WORK=$(HANDOFF_WORK)/$(1),write_liberty.tcl,liberty_$$corner) || exit 1; \
	done
	@for mode in func shift; do \
	  echo "$(1): $$mode constraints"; \
	  $(call HANDOFF_SESSION,$(1),RFI_HANDOFF_LEVEL=$(1) RFI_HANDOFF_MODE=$$mode \
	    RFI_HANDOFF_SLOW_LIBS="$(call FLOW_SETTING,$(1),SLOW_LIB_FILES)" \
	    RFI_HANDOFF_FAST_LIBS="$(call FLOW_SETTING,$(1),FAST_LIB_FILES)" \
	    RFI_HANDOFF_ODB=$(call HANDOFF_RESULTS,$(1))/6_final.odb RFI_HANDOFF_SDC=$(ROOT)/constraints/$(1).$$mode.sdc \
	    RFI_HANDOFF_SPEF_SLOW=$(call HANDOFF_SIGNOFF,$(1))/parasitics/slow_1p08V_125C.spef \
	    RFI_HANDOFF_SPEF_FAST=$(call HANDOFF_SIGNOFF,$(1))/parasitics/fast_1p32V_m40C.spef \
	    RFI_HANDOFF_DIR=$(HANDOFF_OUT)/$(1),write_sdc.tcl,sdc_$$mode) || exit 1; \
	done
endef

# The views as the integrator reads them, against each other and the written pin order
define HANDOFF_CHECK
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@{ RFI_HANDOFF_LEVEL=$(1) RFI_HANDOFF_DIR=$(HANDOFF_OUT)/$(1) RFI_HANDOFF_WORK=$(HANDOFF_WORK)/$(1) \
	  RFI_HANDOFF_PIN_ORDER=$(subst LEVEL,$(1),$(PIN_ORDER_LIST)) \
	  RFI_HANDOFF_LEFS="$(call FLOW_SETTING,$(1),TECH_LEF) $(call FLOW_SETTING,$(1),SC_LEF) $(call FLOW_SETTING,$(1),ADDITIONAL_LEFS)" \
	  RFI_HANDOFF_LIBS="$(call FLOW_SETTING,$(1),SLOW_LIB_FILES)" \
	  $(HANDOFF_OPENROAD) $(ROOT)/scripts/handoff/check_views.tcl 2>&1; echo $$? > $(HANDOFF_WORK)/$(1)/check_views.status; } \
	  | tee $(HANDOFF_WORK)/$(1)/check_views.log
	@status=$$(cat $(HANDOFF_WORK)/$(1)/check_views.status); \
	if [ "$$status" = 0 ] && tail -1 $(HANDOFF_WORK)/$(1)/check_views.log | grep -q "^PASS:"; then exit 0; fi; \
	tail -1 $(HANDOFF_WORK)/$(1)/check_views.log | grep -q -e "^FAIL:" -e "^PASS:" \
	  || echo "FAIL: $(1): the view check ended without a verdict (exit status $$status)"; \
	exit 1
endef

handoff-partition:
	$(call HANDOFF_LEVEL,rfi_partition)

# The top's views need the partition's: its abstract, SRAM list and timing models
handoff-top: handoff-partition
	$(call HANDOFF_LEVEL,gastropod_rfi)

# Check both levels even when the first fails
handoff-check:
	@failed=""; \
	for level in rfi_partition gastropod_rfi; do \
	  $(MAKE) --no-print-directory handoff-check-level HANDOFF_LEVEL=$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL: hand-off views of$$failed"; exit 1; fi; \
	echo "PASS: hand-off views of both levels"

handoff-check-level:
	$(call HANDOFF_CHECK,$(HANDOFF_LEVEL))

handoff: handoff-top
	@$(MAKE) --no-print-directory handoff-check
