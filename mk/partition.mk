# Partition stages and checks

.PHONY: partition-synth partition-floorplan partition-global partition-place partition-cts partition-grt \
  partition-route partition-final partition-eco-final partition-clean partition-views partition-check partition-repair \
  partition-ci-check partition-views-release partition-timing partition-clock partition-early check-selftest

# Stages, each saving its database under build/flow/rfi_partition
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
	$(call DRAW_TRUNKS,rfi_partition)

partition-grt:
	$(call ORFS,rfi_partition) grt

partition-route:
	$(call ORFS,rfi_partition) route

partition-final:
	$(call ORFS,rfi_partition) finish

# The ECO in place, the partition's last stage in make signoff
partition-eco-final:
	$(call ECO_FINAL,rfi_partition,)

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

# Copy the views of VARIANT unchanged into views/ for the top's build of a release
VIEWS_RELEASE ?=
partition-views-release:
	@test -n "$(VIEWS_RELEASE)" || { echo "FAIL: set VIEWS_RELEASE, e.g. 1.6"; exit 1; }
	mkdir -p $(ROOT)/views/rfi_partition_$(VIEWS_RELEASE)
	for file in rfi_partition.lef rfi_partition_slow.lib rfi_partition_typ.lib rfi_partition_fast.lib; do \
	  test -s $(VIEWS)/$$file || { echo "FAIL: no $(VIEWS)/$$file"; exit 1; }; \
	  cp $(VIEWS)/$$file $(ROOT)/views/rfi_partition_$(VIEWS_RELEASE)/$$file || exit 1; \
	done
	cd $(ROOT)/views/rfi_partition_$(VIEWS_RELEASE) && sha256sum rfi_partition.lef rfi_partition_*.lib

partition-check:
	python3 scripts/check_floorplan.py rfi_partition $(call RESULTS,rfi_partition)/3_place.odb

# Setup repair after placement, kept as 3_6_place_repair_timing beside 3_place
partition-repair:
	$(call ORFS,rfi_partition) place_repair_timing

partition-ci-check:
	$(call CI_CHECK,rfi_partition)

partition-timing:
	$(call TIMING,rfi_partition)

partition-clock:
	$(call CLOCK_REPORT,rfi_partition)

partition-early:
	signoff run signoff/rfi_partition.toml --early $(call RESULTS,rfi_partition)/$(or $(STAGE_ODB),3_3_place_gp).odb \
	  --out build/flow/early/rfi_partition

# The check script must catch every defect it is shown
check-selftest:
	python3 scripts/check_floorplan.py rfi_partition $(call RESULTS,rfi_partition)/3_place.odb --self-test

