# Continuous integration targets

.PHONY: ci ci-model ci-bench ci-verif ci-eco ci-flow

# Model properties and the committed cases, the pairing rule of the cut-pair check, and
# the ECO's cone extraction
ci-model:
	python3 -m pytest -q tests/test_model.py tests/test_cut_pairs.py tests/test_eco_cones.py

CI_OUT ?= build/ci

# Lock, design file and every testbench run on the RTL
ci-bench:
	signoff run signoff/gastropod_rfi.toml --only lock,design,bench --out $(CI_OUT)/bench -j 4

# The same runs with coverage and mutants of the RTL, which CI runs instead of ci-bench
ci-verif:
	signoff run signoff/gastropod_rfi.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/verif -j 4

# The patched copy's model tests, then its design file and every testbench run
ci-eco:
	$(MAKE) --no-print-directory eco-source
	python3 -m pytest -q build/eco/src/tests/test_model.py
	signoff run signoff/gastropod_rfi_eco.toml --only lock,design,bench --out $(CI_OUT)/eco -j 4

ci: ci-model ci-verif ci-eco ci-flow
	@echo "ci: all checks passed"

# Layout pictures of both routed levels, their drawn trunks, the top's tap 6 close up and
# the functional ECO's new cells close up, committed for the README and the run records
.PHONY: pictures
pictures:
	openroad -python -exit scripts/layout_picture.py $(call RESULTS,gastropod_rfi)/6_final.odb doc/images/top_routed.png 1200
	openroad -python -exit scripts/layout_picture.py $(call RESULTS,rfi_partition)/6_final.odb doc/images/partition_routed.png 400
	openroad -python -exit scripts/trunk_picture.py $(call RESULTS,rfi_partition)/6_final.odb doc/images/partition_trunks.png 400
	openroad -python -exit scripts/trunk_picture.py $(call RESULTS,gastropod_rfi)/6_final.odb doc/images/top_trunks.png 1200
	openroad -python -exit scripts/cluster_picture.py $(call RESULTS,gastropod_rfi)/6_final.odb doc/images/tap6_cluster.png \
	  clk_core_tap_6_net 14 10 40
	openroad -python -exit scripts/eco_picture.py $(ECO_RESULTS)/6_final.odb $(ECO_LOGS)/eco_report/eco_cells.csv \
	  doc/images/eco_cells.png eco_raw_3 40 14 12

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

