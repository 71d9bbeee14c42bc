# Whole sign-off: every level rebuilt to GDS, the sign-off of each, then the own checks

.PHONY: signoff signoff-partition signoff-top signoff-build-partition signoff-build-top signoff-own

SIGNOFF_OUT ?= $(ROOT)/build/signoff
SIGNOFF_JOBS ?= 6
LEVEL_STAMP = $(BUILD)/$(1)/$(VARIANT).inputs

# Rebuild a level whole when the content of any input differs from the last build's.
# ORFS judges stages by file dates, which a new checkout resets, and it does not see
# the hook scripts at all, so a level is cleaned first and every stage runs again.
define BUILD_LEVEL
	@digest=$$(python3 $(ROOT)/scripts/stage_inputs.py $(1) --variant $(VARIANT)) || exit 1; \
	if [ -s $(call LEVEL_STAMP,$(1)) ] && [ "$$(cat $(call LEVEL_STAMP,$(1)))" = "$$digest" ] \
	  && [ -s $(call RESULTS,$(1))/6_final.gds ]; then \
	  echo "$(1): inputs unchanged since the last build of $(VARIANT), layout kept"; \
	else \
	  echo "$(1): building $(VARIANT) from synthesis"; \
	  rm -f $(call LEVEL_STAMP,$(1)); \
	  rm -rf $(foreach kind,results logs reports objects,$(BUILD)/$(1)/$(kind)/ihp-sg13g2/$(1)/$(VARIANT)); \
	  $(MAKE) --no-print-directory -j 1 $(2) VARIANT=$(VARIANT) || exit 1; \
	  echo "$$digest" > $(call LEVEL_STAMP,$(1)); \
	fi
endef

signoff-build-partition:
	$(call BUILD_LEVEL,rfi_partition,partition-synth partition-place partition-cts partition-route partition-final partition-eco-final)
	@if [ -s $(VIEWS)/rfi_partition_fast.lib ] && [ $(VIEWS)/rfi_partition_fast.lib -nt $(call LEVEL_STAMP,rfi_partition) ]; then \
	  echo "rfi_partition: views of $(VARIANT) are newer than its layout, kept"; \
	else \
	  $(MAKE) --no-print-directory partition-views VARIANT=$(VARIANT) VIEW_STAGE=6_final || exit 1; \
	fi

signoff-build-top: signoff-build-partition
	$(call BUILD_LEVEL,gastropod_rfi,top-synth top-place top-cts top-route top-final top-eco-final)

# Sign-off of the partition first: the top's levels check reads its report
signoff-partition: signoff-build-partition
	signoff run signoff/rfi_partition.toml -D variant=$(VARIANT) --out $(SIGNOFF_OUT)/rfi_partition -j $(SIGNOFF_JOBS)

# The top's sign-off alone. Its levels check reads the partition's report, which
# 'signoff' makes first; the partition's verdict, pass or fail, must not stop this run,
# so that sign-off is not a prerequisite here.
signoff-top: signoff-build-top
	@test -s $(SIGNOFF_OUT)/rfi_partition/report.json || \
	  echo "note: no partition sign-off report in $(SIGNOFF_OUT)/rfi_partition; the top's levels check fails without it"
	signoff run signoff/gastropod_rfi.toml -D variant=$(VARIANT) -D partition=$(VARIANT) \
	  --out $(SIGNOFF_OUT)/gastropod_rfi -j $(SIGNOFF_JOBS)

signoff-own: signoff-build-top
	$(MAKE) --no-print-directory -k own-checks VARIANT=$(VARIANT)

# The functional ECO of release 1.4 on the rebuilt release 1.3 top (FUNCTIONAL_ECO = 1,
# the default), or release 1.3's top as built (0). With the ECO the top's sign-off and own
# checks judge the ECO'd layout, the partition's its own as before.
FUNCTIONAL_ECO ?= 1
ECO_STAMP = $(BUILD)/gastropod_rfi/$(ECO_VARIANT).inputs
ECO_INPUTS = $(sort $(wildcard $(ROOT)/eco/*.patch $(ROOT)/flow/gastropod_rfi/eco/*)) $(ROOT)/mk/eco.mk \
  $(ROOT)/scripts/eco_design.py

# Apply the ECO again when the content of any input or the base layout's digest differs
signoff-build-eco: signoff-build-top
	@digest=$$(cat $(ECO_INPUTS) $(call LEVEL_STAMP,gastropod_rfi) | sha256sum | cut -d' ' -f1); \
	if [ -s $(ECO_STAMP) ] && [ "$$(cat $(ECO_STAMP))" = "$$digest" ] && [ -s $(ECO_RESULTS)/6_final.gds ]; then \
	  echo "gastropod_rfi: ECO inputs unchanged since the last ECO of $(VARIANT), layout kept"; \
	else \
	  echo "gastropod_rfi: applying the ECO to $(VARIANT) into $(ECO_VARIANT)"; \
	  rm -f $(ECO_STAMP); \
	  $(MAKE) --no-print-directory eco VARIANT=$(VARIANT) || exit 1; \
	  echo "$$digest" > $(ECO_STAMP); \
	fi

signoff-eco: signoff-build-eco
	@test -s $(SIGNOFF_OUT)/rfi_partition/report.json || \
	  echo "note: no partition sign-off report in $(SIGNOFF_OUT)/rfi_partition; the top's levels check fails without it"
	signoff run signoff/gastropod_rfi_eco.toml -D variant=$(VARIANT) -D partition=$(VARIANT) -D eco=$(ECO_VARIANT) \
	  --out $(SIGNOFF_OUT)/gastropod_rfi_eco -j $(SIGNOFF_JOBS)

# Own checks on the ECO'd top, with its sign-off extraction and the patched RTL
signoff-eco-own: signoff-build-eco
	$(MAKE) --no-print-directory -k own-checks VARIANT=$(VARIANT) CHECKS=$(ROOT)/build/checks/$(ECO_VARIANT) \
	  TOP_FINAL=$(ECO_RESULTS)/6_final TOP_SPEF=$(SIGNOFF_OUT)/gastropod_rfi_eco/parasitics/CORNER.spef \
	  XCHECK_DESIGN=$(ECO_SRC)/design.json CLOCK_NAMED='$(ECO_CLOCK_NAMED)'

# Run every part even when one fails, then fail if any did. The partition's sign-off
# runs beside the top's build, which takes longer, so SIGNOFF_JOBS and NUM_CORES share
# the machine (6 and 8 of 15 cores by default).
TOP_SIGNOFF = $(if $(filter 1,$(FUNCTIONAL_ECO)),gastropod_rfi_eco,gastropod_rfi)
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-build-partition VARIANT=$(VARIANT) || exit 1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-partition signoff-build-top VARIANT=$(VARIANT) || status=1; \
	if [ ! -s $(call LEVEL_STAMP,gastropod_rfi) ]; then \
	  echo "gastropod_rfi: the top's build failed, so neither its sign-off nor the own checks ran"; status=1; \
	elif [ "$(FUNCTIONAL_ECO)" = 1 ]; then \
	  if $(MAKE) --no-print-directory signoff-build-eco VARIANT=$(VARIANT); then \
	    $(MAKE) --no-print-directory signoff-eco VARIANT=$(VARIANT) || status=1; \
	    $(MAKE) --no-print-directory signoff-eco-own VARIANT=$(VARIANT) || status=1; \
	  else \
	    echo "gastropod_rfi: the ECO failed, so neither its sign-off nor the own checks ran"; status=1; \
	  fi; \
	else \
	  $(MAKE) --no-print-directory signoff-top VARIANT=$(VARIANT) || status=1; \
	  $(MAKE) --no-print-directory signoff-own VARIANT=$(VARIANT) || status=1; \
	fi; \
	for level in rfi_partition $(TOP_SIGNOFF); do \
	  python3 -c "import json, sys; print('$$level: SIGNOFF', json.load(open(sys.argv[1]))['verdict'])" \
	    $(SIGNOFF_OUT)/$$level/report.json 2>/dev/null || { echo "$$level: no sign-off verdict"; status=1; }; \
	done; \
	exit $$status

include mk/eco.mk
