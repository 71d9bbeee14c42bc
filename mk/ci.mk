# Continuous integration targets

.PHONY: ci ci-model ci-source ci-bench ci-verif ci-flow

# Model properties and the committed cases, and the pairing rule of the cut-pair check
ci-model:
	python3 -m pytest -q tests/test_model.py tests/test_cut_pairs.py

CI_OUT ?= build/ci

# The patched copy that the top is built from, and its model tests
ci-source:
	$(MAKE) --no-print-directory eco-source
	python3 -m pytest -q build/eco/src/tests/test_model.py

# Lock, design file and every testbench run on the patched copy's RTL
ci-bench: ci-source
	signoff run signoff/gastropod_rfi.toml --only lock,design,bench --out $(CI_OUT)/bench -j 4

# The same runs with coverage and mutants, which CI runs instead of ci-bench
ci-verif: ci-source
	signoff run signoff/gastropod_rfi.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/verif -j 4

ci: ci-model ci-verif ci-flow
	@echo "ci: all checks passed"

# Layout pictures of both routed levels, their drawn trunks and the top's tap 6 close up,
# committed for the README and the run records
.PHONY: pictures
pictures:
	openroad -python -exit scripts/layout_picture.py $(call RESULTS,gastropod_rfi)/6_final.odb doc/images/top_routed.png 1200
	openroad -python -exit scripts/layout_picture.py $(call RESULTS,rfi_partition)/6_final.odb doc/images/partition_routed.png 400
	openroad -python -exit scripts/trunk_picture.py $(call RESULTS,rfi_partition)/6_final.odb doc/images/partition_trunks.png 400
	openroad -python -exit scripts/trunk_picture.py $(call RESULTS,gastropod_rfi)/6_final.odb doc/images/top_trunks.png 1200
	openroad -python -exit scripts/cluster_picture.py $(call RESULTS,gastropod_rfi)/6_final.odb doc/images/tap6_cluster.png \
	  clk_core_tap_6_net 14 10 40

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

