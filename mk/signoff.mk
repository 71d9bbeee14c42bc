# Whole sign-off: every level rebuilt to GDS, the sign-off of each, then the own checks

.PHONY: top-route-gaps signoff signoff-partition signoff-top signoff-build-partition signoff-build-top-layout signoff-build-top signoff-own \
  release-check floorplan-check floorplan-check-selftest

SIGNOFF_OUT ?= $(ROOT)/build/signoff
SIGNOFF_JOBS ?= 6
LEVEL_STAMP = $(BUILD)/$(1)/$(VARIANT).inputs

# Rebuild a level whole when the content of any input differs from the last build's.
# ORFS judges stages by file dates, which a new checkout resets, and it does not see
# the hook scripts at all, so a level is cleaned first and every stage runs again.
# Arguments: level, targets, stage_inputs.py options, stamp, the file that a build leaves.
define BUILD_LEVEL
	@digest=$$(python3 $(ROOT)/scripts/stage_inputs.py $(1) --variant $(VARIANT) $(3)) || exit 1; \
	if [ -s $(4) ] && [ "$$(cat $(4))" = "$$digest" ] && [ -s $(call RESULTS,$(1))/$(5) ]; then \
	  echo "$(1): inputs unchanged since the last build of $(VARIANT), layout kept"; \
	else \
	  echo "$(1): building $(VARIANT) from synthesis"; \
	  rm -f $(4); \
	  rm -rf $(foreach kind,results logs reports objects,$(BUILD)/$(1)/$(kind)/ihp-sg13g2/$(1)/$(VARIANT)); \
	  $(MAKE) --no-print-directory -j 1 $(2) VARIANT=$(VARIANT) || exit 1; \
	  echo "$$digest" > $(4); \
	fi
endef

signoff-build-partition:
	$(call BUILD_LEVEL,rfi_partition,partition-synth partition-place partition-cts partition-route partition-final partition-eco-final,,$(call LEVEL_STAMP,rfi_partition),6_final.gds)
	@if [ -s $(VIEWS)/rfi_partition_fast.lib ] && [ $(VIEWS)/rfi_partition_fast.lib -nt $(call LEVEL_STAMP,rfi_partition) ]; then \
	  echo "rfi_partition: views of $(VARIANT) are newer than its layout, kept"; \
	else \
	  $(MAKE) --no-print-directory partition-views VARIANT=$(VARIANT) VIEW_STAGE=6_final || exit 1; \
	fi

# The top's layout needs only the partition views in TOP_VIEWS, so it is routed beside
# the partition's build. Its final stages follow once the partition's GDS is there; when
# only that GDS changed, the top's GDS is merged again and its layout kept.
TOP_LAYOUT_STAMP = $(BUILD)/gastropod_rfi/$(VARIANT).layout.inputs
TOP_FINAL_STAMP = $(BUILD)/gastropod_rfi/$(VARIANT).final.inputs

signoff-build-top-layout:
	$(call BUILD_LEVEL,gastropod_rfi,top-synth top-place top-cts top-route,--layout --views $(TOP_VIEWS),$(TOP_LAYOUT_STAMP),5_route.odb)

signoff-build-top: signoff-build-partition signoff-build-top-layout
	@layout=$$(cat $(TOP_LAYOUT_STAMP)) || exit 1; \
	digest=$$(python3 $(ROOT)/scripts/stage_inputs.py gastropod_rfi --variant $(VARIANT) --views $(TOP_VIEWS)) || exit 1; \
	if [ "$$(cat $(call LEVEL_STAMP,gastropod_rfi) 2>/dev/null)" = "$$digest" ] && [ -s $(call RESULTS,gastropod_rfi)/6_final.gds ]; then \
	  echo "gastropod_rfi: inputs unchanged since the last build of $(VARIANT), layout kept"; \
	elif [ "$$(cat $(TOP_FINAL_STAMP) 2>/dev/null)" = "$$layout" ] && [ -s $(call RESULTS,gastropod_rfi)/6_final.def ]; then \
	  echo "gastropod_rfi: only the partition's GDS changed, the top's GDS merged again"; \
	  rm -f $(call LEVEL_STAMP,gastropod_rfi); \
	  $(call ORFS,gastropod_rfi) do-gds || exit 1; \
	  echo "$$digest" > $(call LEVEL_STAMP,gastropod_rfi); \
	else \
	  echo "gastropod_rfi: final stages of $(VARIANT)"; \
	  rm -f $(call LEVEL_STAMP,gastropod_rfi) $(TOP_FINAL_STAMP); \
	  $(MAKE) --no-print-directory -j 1 top-final top-eco-final VARIANT=$(VARIANT) || { rm -f $(TOP_LAYOUT_STAMP); exit 1; }; \
	  echo "$$layout" > $(TOP_FINAL_STAMP); \
	  echo "$$digest" > $(call LEVEL_STAMP,gastropod_rfi); \
	fi
	@$(MAKE) --no-print-directory top-route-gaps VARIANT=$(VARIANT)

# The top's last stage: gaps narrower than the layer's spacing between two wires of one net,
# which the router can leave beside a jog on the layer above, are filled on the final
# database (scripts/route_gaps.py), and the GDS is merged again from its DEF. The stage
# reads the final stages' database, kept as 6_final_routed.odb, so it runs from the same
# start whenever the top's build or the script has changed.
TOP_GAPS_STAMP = $(BUILD)/gastropod_rfi/$(VARIANT).gaps.inputs
top-route-gaps:
	@results=$(call RESULTS,gastropod_rfi); \
	digest="$$(cat $(call LEVEL_STAMP,gastropod_rfi)) $$(sha256sum $(ROOT)/scripts/route_gaps.py | cut -c1-64)"; \
	if [ "$$(cat $(TOP_GAPS_STAMP) 2>/dev/null)" = "$$digest" ]; then \
	  echo "gastropod_rfi: gaps of $(VARIANT) already filled"; \
	else \
	  if [ ! -s $$results/6_final_routed.odb ] || [ ! -e $(TOP_GAPS_STAMP) ] || \
	     [ $$results/6_final.odb -nt $(TOP_GAPS_STAMP) ]; then \
	    cp $$results/6_final.odb $$results/6_final_routed.odb || exit 1; \
	  fi; \
	  rm -f $(TOP_GAPS_STAMP); \
	  openroad -python -exit $(ROOT)/scripts/route_gaps.py $$results/6_final_routed.odb \
	    $$results/6_final.odb --def $$results/6_final.def \
	    > $(call LOGS,gastropod_rfi)/6_gaps.log 2>&1 || { tail -5 $(call LOGS,gastropod_rfi)/6_gaps.log; exit 1; }; \
	  grep -E "^(FILL|route_gaps)" $(call LOGS,gastropod_rfi)/6_gaps.log; \
	  $(call ORFS,gastropod_rfi) do-gds || exit 1; \
	  echo "$$digest" > $(TOP_GAPS_STAMP); \
	fi

# Sign-off of the partition first: the top's levels check reads its report
signoff-partition: signoff-build-partition
	signoff run signoff/rfi_partition.toml -D variant=$(VARIANT) --out $(SIGNOFF_OUT)/rfi_partition -j $(SIGNOFF_JOBS)

# The top's sign-off alone. Its levels check reads the partition's report, which
# 'signoff' makes first; the partition's verdict, pass or fail, must not stop this run,
# so that sign-off is not a prerequisite here. The design file is the patched copy's.
signoff-top: signoff-build-top
	@test -s $(SIGNOFF_OUT)/rfi_partition/report.json || \
	  echo "note: no partition sign-off report in $(SIGNOFF_OUT)/rfi_partition; the top's levels check fails without it"
	test -s $(ECO_SRC)/design.json || $(MAKE) --no-print-directory eco-source
	signoff run signoff/gastropod_rfi.toml -D variant=$(VARIANT) -D partition=$(VARIANT) \
	  --out $(SIGNOFF_OUT)/gastropod_rfi -j $(SIGNOFF_JOBS)

# Own checks on the top, with the patched copy's RTL for the four-state simulation
signoff-own: signoff-build-top
	test -s $(ECO_SRC)/design.json || $(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory -k own-checks VARIANT=$(VARIANT) XCHECK_DESIGN=$(ECO_SRC)/design.json

# Release check for the next release, which lays the top out again from placement on: the
# partition's abstract against release 1.4's, and the floorplan of the top of VARIANT
# before the ECO against release 1.5's (run s15). The layout itself will change, so release
# 1.5's sums of the ECO'd DEF and netlist (runs/s14_top_layout.sha256) are not read here.
RELEASE_LEF ?= $(ROOT)/views/rfi_partition_1.4/rfi_partition.lef
release-check:
	@status=0; \
	if diff -q $(RELEASE_LEF) $(VIEWS)/rfi_partition.lef; then \
	  echo "PASS: the partition's abstract of $(VARIANT) equals $(RELEASE_LEF)"; \
	else echo "FAIL: the partition's abstract of $(VARIANT) differs from $(RELEASE_LEF)"; status=1; fi; \
	$(MAKE) --no-print-directory floorplan-check VARIANT=$(VARIANT) || status=1; \
	exit $$status

# Top floorplan of VARIANT against release 1.5's, and the same compare on planted defects
TOP_FLOORPLAN_REF ?= $(ROOT)/runs/s15_top_floorplan.txt
floorplan-check:
	openroad -python -exit $(ROOT)/scripts/floorplan_compare.py $(call RESULTS,gastropod_rfi)/2_floorplan.odb \
	  --compare $(TOP_FLOORPLAN_REF)

floorplan-check-selftest:
	openroad -python -exit $(ROOT)/scripts/floorplan_compare.py --self-test $(TOP_FLOORPLAN_REF) \
	  $(call RESULTS,gastropod_rfi)/2_floorplan.odb

# Run every part even when one fails, then fail if any did. The top's layout is routed
# beside the partition's build, and the partition's sign-off runs beside the top's final
# stages, so SIGNOFF_JOBS and NUM_CORES share the machine (6 and 8 of 15 cores by default).
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j 2 signoff-build-partition signoff-build-top-layout VARIANT=$(VARIANT) || exit 1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-partition signoff-build-top VARIANT=$(VARIANT) || status=1; \
	if [ ! -s $(call LEVEL_STAMP,gastropod_rfi) ]; then \
	  echo "gastropod_rfi: the top's build failed, so neither its sign-off nor the own checks ran"; status=1; \
	else \
	  $(MAKE) --no-print-directory signoff-top VARIANT=$(VARIANT) || status=1; \
	  $(MAKE) --no-print-directory signoff-own VARIANT=$(VARIANT) || status=1; \
	  $(MAKE) --no-print-directory release-check VARIANT=$(VARIANT) || status=1; \
	fi; \
	for level in rfi_partition gastropod_rfi; do \
	  python3 -c "import json, sys; print('$$level: SIGNOFF', json.load(open(sys.argv[1]))['verdict'])" \
	    $(SIGNOFF_OUT)/$$level/report.json 2>/dev/null || { echo "$$level: no sign-off verdict"; status=1; }; \
	done; \
	exit $$status

include mk/eco.mk
