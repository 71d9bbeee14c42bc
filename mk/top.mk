# Top stages and checks

.PHONY: top-synth top-floorplan top-global top-place top-repair top-cts top-grt top-route top-final \
  top-clean top-check top-ci-check top-clock top-timing top-early

# Stages on the partition's views
top-synth:
	$(call ORFS,gastropod_rfi) synth

top-floorplan:
	$(call ORFS,gastropod_rfi) floorplan

top-global:
	$(call ORFS,gastropod_rfi) $(call RESULTS,gastropod_rfi)/3_3_place_gp.odb

top-place:
	$(call ORFS,gastropod_rfi) place

# Setup repair after placement, kept as 3_6_place_repair_timing beside 3_place
top-repair:
	$(call ORFS,gastropod_rfi) place_repair_timing

# Clock tree, global route alone, routing with fill, then the final database and GDS
top-cts:
	$(call ORFS,gastropod_rfi) cts

top-grt:
	$(call ORFS,gastropod_rfi) grt

top-route:
	$(call ORFS,gastropod_rfi) route

top-final:
	$(call ORFS,gastropod_rfi) finish

# Restart from a stage: make top-clean STAGE=cts (synth, floorplan, place, cts, route, finish)
top-clean:
	$(call ORFS,gastropod_rfi) clean_$(STAGE)

top-check:
	python3 scripts/check_floorplan.py gastropod_rfi $(call RESULTS,gastropod_rfi)/3_place.odb

top-ci-check:
	$(call CI_CHECK,gastropod_rfi)

top-clock:
	$(call CLOCK_REPORT,gastropod_rfi)

top-timing:
	$(call TIMING,gastropod_rfi)

top-early:
	signoff run signoff/gastropod_rfi.toml --early $(call RESULTS,gastropod_rfi)/1_2_yosys.v \
	  --out build/flow/early/gastropod_rfi

