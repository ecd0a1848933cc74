# Molonglo-FPC build and test entry points
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/molonglo.toml
JOBS ?= 8

.PHONY: test model-test cases cases-check bench mutants coverage early signoff clean

# what CI runs
test: model-test cases-check bench mutants ci-flow early check-floorplan

# reference model and its vectors
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/make_cases.py --out build/cases-check
	diff -r -q tests/cases build/cases-check

# sign-off groups while working
bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

-include flow/flow.mk
