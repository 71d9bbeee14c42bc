# Continuous integration targets

.PHONY: ci ci-model ci-bench

# Model properties and the committed cases
ci-model:
	python3 -m pytest -q tests/test_model.py

# Lock, design file and every testbench run on the RTL
ci-bench:
	signoff run signoff/gastropod_rfi.toml --only lock,design,bench --out build/ci/bench -j 4

ci: ci-model ci-bench ci-flow
	@echo "ci: all checks passed"

# Layout picture of the placed top, committed for the README
.PHONY: picture
picture:
	openroad -python -exit scripts/layout_picture.py \
	  build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$(or $(VARIANT),base)/$(or $(PICTURE_STAGE),3_place).odb \
	  doc/images/top_placed.png 1200
