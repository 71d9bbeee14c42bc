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
