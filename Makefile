# Molonglo-FPC build and test entry points
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
include flow/grade.mk
JOBS ?= 8

.PHONY: test quick-checks flow-checks model-test cases cases-check bench mutants coverage ci-signoff \
  ci-signoff-1ghz design-files xcheck xcheck-bad

# what CI runs
# The sign-off groups, the pacing mutants and the flow up to placement run side
# by side, because one after another they take longer than CI allows. Both
# speed grades are held: the 850 MHz grade's lock, design, bench, mutants and
# coverage, the 1 GHz grade's lock, design and bench, and each grade's flow
# through global placement with its constraint check and that check's bad SDC,
# its early sign-off and floorplan check. The release 1.4 ECO's reset check,
# the lock, design and bench of both ECO configurations, the reset repairs'
# cases before and after the repair and the STALLS unit testbench run on the
# patched copies.
test: quick-checks
	$(MAKE) --no-print-directory -j5 --output-sync=target ci-signoff ci-signoff-1ghz ci-signoff-eco pacing-mutants \
	  flow-checks eco-repairs-check stalls-unit

quick-checks: model-test cases-check design-files design-files-bad lint lint-bad xcheck xcheck-bad
	$(MAKE) --no-print-directory ECO=1 xcheck xcheck-bad

.PHONY: ci-signoff-eco
ci-signoff-eco:
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory GRADE=850 ECO=1 ci-signoff-grade
	$(MAKE) --no-print-directory GRADE=1ghz ECO=1 ci-signoff-grade

flow-checks:
	$(MAKE) --no-print-directory GRADE=850 ci-flow
	$(MAKE) --no-print-directory GRADE=850 ci-flow-bad
	$(MAKE) --no-print-directory GRADE=850 early
	$(MAKE) --no-print-directory GRADE=850 check-floorplan
	$(MAKE) --no-print-directory GRADE=1ghz ci-flow
	$(MAKE) --no-print-directory GRADE=1ghz ci-flow-bad
	$(MAKE) --no-print-directory GRADE=1ghz early
	$(MAKE) --no-print-directory GRADE=1ghz check-floorplan

ci-signoff-1ghz:
	$(MAKE) --no-print-directory GRADE=1ghz ci-signoff-grade

# The 1 GHz grade's design file is the 850 MHz grade's with the clk period and
# the flow's SDC of that grade, and each ECO's is its release's on the patched
# copies. The bad inputs change one field of the 1 GHz file and drop a released
# run from the ECO's bench.
design-files:
	$(PYTHON) flow/scripts/check_design_files.py

.PHONY: design-files-bad
design-files-bad:
	mkdir -p build/design_files
	$(PYTHON) -c "import json; d = json.load(open('design_1ghz.json')); d['bench']['seconds'] += 1; \
	  json.dump(d, open('build/design_files/seconds_1ghz.json', 'w'), indent=2)"
	if $(PYTHON) flow/scripts/check_design_files.py --release-1ghz build/design_files/seconds_1ghz.json \
	  > build/design_files/seconds.log; then echo "design-files passed a changed bench time"; exit 1; fi
	grep -q '^FAIL build/design_files/seconds_1ghz.json differs' build/design_files/seconds.log
	$(PYTHON) -c "import json; d = json.load(open('design_eco.json')); d['bench']['plusargs'].remove('+test=stall'); \
	  json.dump(d, open('build/design_files/run_dropped.json', 'w'), indent=2)"
	if $(PYTHON) flow/scripts/check_design_files.py --eco build/design_files/run_dropped.json \
	  > build/design_files/run_dropped.log; then echo "design-files passed an ECO bench without a released run"; exit 1; fi
	grep -q 'does not keep every released run' build/design_files/run_dropped.log
	@echo "design-files rejected every bad input"

# reference model and its vectors
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

cases-check:
	rm -rf build/cases-check
	$(PYTHON) model/make_cases.py --out build/cases-check
	diff -r -q -x 'floorplan_*' -x unit_mutants tests/cases build/cases-check

# sign-off groups while working
bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(GRADE_BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only mutants --out $(GRADE_BUILD)/signoff/mutants

# lock, design, bench, mutants and coverage in one run, so the bench is built once
ci-signoff:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(GRADE_BUILD)/signoff/ci

# a grade's lock, design and bench (for the 1 GHz grade in CI)
.PHONY: ci-signoff-grade
ci-signoff-grade:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(GRADE_BUILD)/signoff/ci

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only coverage --out $(GRADE_BUILD)/signoff/coverage


# the whole sign-off: rebuilds to GDS, writes the views and the reports of the
# run, then the own checks and the command
# Every check runs, whatever an earlier one gave, and the target fails if any did.
OWN_CHECKS := xcheck xcheck-bad check-floorplan shift-sim shift-sim-bad final-checks final-checks-bad \
  views-check views-check-bad clock-insertion clock-insertion-bad hold-buffers hold-buffers-bad
RUN_REPORTS := views picture cell-counts clock-balance

# An ECO keeps its release's floorplan and has no placement or clock-tree
# stage of its own, so the floorplan check and the cell counts by stage are
# the release's
ifeq ($(ECO),1)
OWN_CHECKS := $(filter-out check-floorplan,$(OWN_CHECKS)) ci-flow ci-flow-bad
RUN_REPORTS := views picture clock-balance eco-report
endif

# make signoff builds and signs off the 850 MHz grade, make signoff-1ghz the
# 1 GHz grade, each in its own build folder
.PHONY: signoff signoff-1ghz
# Each builds the grade's release, then its release 1.3 ECO on the release's
# database, and signs off both.
signoff-1ghz:
	$(MAKE) --no-print-directory GRADE=1ghz signoff

signoff:
	failed=""; \
	$(MAKE) --no-print-directory ECO=0 signoff-grade || failed="$$failed release"; \
	$(MAKE) --no-print-directory ECO=1 signoff-grade || failed="$$failed eco"; \
	if [ -n "$$failed" ]; then echo "make signoff of the $(GRADE) grade failed:$$failed"; exit 1; fi

# one configuration: the release (ECO=0) or the ECO (ECO=1) of the grade
.PHONY: signoff-grade
signoff-grade: gds
	failed=""; \
	for step in $(RUN_REPORTS) $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff-grade of $(CONFIG) failed:$$failed"; exit 1; fi

# four-state reset check in Icarus, and the same bench on a bad input that must fail
# An ECO runs it on its patched copies of the RTL and the bench
ifeq ($(ECO),1)
XCHECK_DIR := build/eco/xcheck
DESIGN_FILE := design_eco.json
XCHECK_TB := build/eco/src/tb
else
XCHECK_DIR := build/xcheck
DESIGN_FILE := design.json
XCHECK_TB := tb
endif
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))")

$(XCHECK_DIR)/sim: $(RTL_FILES) $(XCHECK_TB)/reset_xcheck.sv tb/models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_L.v
	mkdir -p $(XCHECK_DIR)
	# run-time copy of the kit's SRAM model: Icarus rejects its specify block,
	# and a write must replace the word rather than OR into it
	sed -e '/specify/,/endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v > $(XCHECK_DIR)/fakeram_256x128.v
	iverilog -g2012 -s reset_xcheck -o $@ $(RTL_FILES) $(XCHECK_DIR)/fakeram_256x128.v \
	  tb/models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_L.v $(XCHECK_TB)/reset_xcheck.sv

xcheck: $(XCHECK_DIR)/sim
	vvp -n $< | tee $(XCHECK_DIR)/run.log | tail -3
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/run.log

xcheck-bad: $(XCHECK_DIR)/sim
	vvp -n $< +skip_reset | tee $(XCHECK_DIR)/bad.log | tail -2
	! grep -q '^XCHECK PASS' $(XCHECK_DIR)/bad.log

# every legal lane count elaborates and lints, and an illegal one stops elaboration
LINT_DIR := build/lint
LINT_MODELS := $(LINT_DIR)/fakeram_256x128.v tb/models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_L.v
LINT = verilator --lint-only -Wall -Wno-DECLFILENAME --top-module molonglo $(LINT_DIR)/models.vlt

.PHONY: lint lint-bad

# The kit's SRAM model is linted with its warnings off, as a run-time copy without its specify block
$(LINT_DIR)/fakeram_256x128.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
	mkdir -p $(@D)
	sed -e '/specify/,/endspecify/d' $< > $@

$(LINT_DIR)/models.vlt:
	mkdir -p $(@D)
	printf '`verilator_config\nlint_off -file "*/fakeram_256x128.v"\n' > $@

lint: $(LINT_MODELS) $(LINT_DIR)/models.vlt
	for lanes in 6 7 8; do \
	  $(LINT) -GLANES=$$lanes $(RTL_FILES) $(LINT_MODELS) || exit 1; \
	  echo "LANES=$$lanes: lint clean"; \
	done

lint-bad: $(LINT_MODELS) $(LINT_DIR)/models.vlt
	if $(LINT) -GLANES=5 $(RTL_FILES) $(LINT_MODELS) > $(LINT_DIR)/bad.log 2>&1; then \
	  echo "lint passed LANES=5"; exit 1; fi
	grep -q 'only 6 to 8 are legal' $(LINT_DIR)/bad.log
	@echo "LANES=5: elaboration stopped as it must"

-include tb/bench.mk
-include flow/flow.mk
-include flow/back.mk
-include flow/eco.mk
-include flow/views.mk
-include flow/shift.mk
-include flow/checks.mk
-include flow/reports.mk
-include flow/units.mk
