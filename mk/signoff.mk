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

# Run every part even when one fails, then fail if any did. The partition's sign-off
# runs beside the top's build, which takes longer, so SIGNOFF_JOBS and NUM_CORES share
# the machine (6 and 8 of 15 cores by default).
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-build-partition VARIANT=$(VARIANT) || exit 1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-partition signoff-build-top VARIANT=$(VARIANT) || status=1; \
	if [ -s $(call LEVEL_STAMP,gastropod_rfi) ]; then \
	  $(MAKE) --no-print-directory signoff-top VARIANT=$(VARIANT) || status=1; \
	  $(MAKE) --no-print-directory signoff-own VARIANT=$(VARIANT) || status=1; \
	else \
	  echo "gastropod_rfi: the top's build failed, so neither its sign-off nor the own checks ran"; status=1; \
	fi; \
	for level in rfi_partition gastropod_rfi; do \
	  python3 -c "import json, sys; print('$$level: SIGNOFF', json.load(open(sys.argv[1]))['verdict'])" \
	    $(SIGNOFF_OUT)/$$level/report.json 2>/dev/null || { echo "$$level: no sign-off verdict"; status=1; }; \
	done; \
	exit $$status
