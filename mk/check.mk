PYTHON ?= python3

.PHONY: model-test bench ci
model-test:
	$(PYTHON) -m pytest -q model/tests

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff/bench

ci:
	bash scripts/ci.sh
