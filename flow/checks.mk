# Molonglo-FPC final checks: the project's own targets on the routed run
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
OPENROAD ?= openroad
FINAL_CHECKS_THREADS ?= 4
FINAL_CHECKS_DIR ?= $(GRADE_BUILD)/final_checks

# The lane count is the RTL's default, which a run of another width can override
CHECK_LANES ?= $(shell sed -n 's/^ *parameter int LANES *= *\([0-9][0-9]*\).*/\1/p' rtl/molonglo.sv)

# The final run by default. Another database and its SPEF can be given instead.
CHECK_ODB ?= $(FLOW_RESULTS)/final.odb
CHECK_SPEF ?= $(FLOW_RESULTS)/final.spef

# The checks read the flow's variables and results and write only to their own folder
FINAL_CHECKS_ENV = ORFS_VARS=$(abspath $(ORFS_VARS)) \
  FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) \
  FLOW_REPORTS=$(abspath $(FINAL_CHECKS_DIR)) \
  FLOW_SDC=$(abspath $(FUNC_SDC)) \
  CHECK_SPEF=$(abspath $(CHECK_SPEF)) \
  CHECK_LANES=$(CHECK_LANES)
FINAL_CHECKS_TOOL = $(OPENROAD) -exit -no_init -threads $(FINAL_CHECKS_THREADS)
FINAL_CHECKS_RUN = $(FINAL_CHECKS_ENV) $(FINAL_CHECKS_TOOL)

.PHONY: final-checks final-checks-bad

final-checks: $(CHECK_ODB)
	@mkdir -p $(FINAL_CHECKS_DIR)
	rm -f $(FINAL_CHECKS_DIR)/final_checks.rpt
	status=0; \
	CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_REPORT=$(abspath $(FINAL_CHECKS_DIR)/final_checks.rpt) \
	  CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT) $(FINAL_CHECKS_RUN) flow/scripts/final_checks.tcl > $(FINAL_CHECKS_DIR)/final_checks.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|FINAL)' $(FINAL_CHECKS_DIR)/final_checks.rpt; \
	test $$status -eq 0

# bad inputs
# The checks must fail the same database against an SLVT limit of 5%, a skew
# limit of 0.1 ps, slew, capacitance and fanout limits of 150 ps, 10 fF and 20
# loads, and one lane more than it holds. They must fail it again with one lane
# fewer than it holds, and a copy of it in which every lane's loop is too slow.
final-checks-bad: $(CHECK_ODB)
	@mkdir -p $(FINAL_CHECKS_DIR)
	rm -f $(FINAL_CHECKS_DIR)/tight_limits.rpt $(FINAL_CHECKS_DIR)/lane_count.rpt $(FINAL_CHECKS_DIR)/weak_loop.rpt
	test -n "$(CHECK_LANES)"
	if CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SLVT_LIMIT=5 CHECK_SKEW_LIMIT=0.1 \
	  CHECK_MAX_SLEW=150 CHECK_MAX_CAPACITANCE=10 CHECK_MAX_FANOUT=20 \
	  CHECK_REPORT=$(abspath $(FINAL_CHECKS_DIR)/tight_limits.rpt) \
	  $(FINAL_CHECKS_ENV) CHECK_LANES=$$(($(CHECK_LANES) + 1)) $(FINAL_CHECKS_TOOL) flow/scripts/final_checks.tcl \
	  > $(FINAL_CHECKS_DIR)/tight_limits.log 2>&1; then \
	  echo "final checks passed the tight limits and an extra lane"; exit 1; fi
	grep -q '^FAIL slvt_share:' $(FINAL_CHECKS_DIR)/tight_limits.rpt
	test $$(grep -c '^FAIL skew_' $(FINAL_CHECKS_DIR)/tight_limits.rpt) -eq 6
	test $$(grep -cE '^FAIL (slew|capacitance|fanout)_(slow|fast):.* [1-9][0-9]* violators' \
	  $(FINAL_CHECKS_DIR)/tight_limits.rpt) -eq 6
	grep -q '^FAIL lanes:.* missing' $(FINAL_CHECKS_DIR)/tight_limits.rpt
	test "$$(grep -o '^FAIL loop_lane[0-9]*' $(FINAL_CHECKS_DIR)/tight_limits.rpt)" = "FAIL loop_lane$(CHECK_LANES)"
	grep -q '^FINAL CHECKS FAIL' $(FINAL_CHECKS_DIR)/tight_limits.rpt
	if CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_REPORT=$(abspath $(FINAL_CHECKS_DIR)/lane_count.rpt) \
	  $(FINAL_CHECKS_ENV) CHECK_LANES=$$(($(CHECK_LANES) - 1)) $(FINAL_CHECKS_TOOL) flow/scripts/final_checks.tcl \
	  > $(FINAL_CHECKS_DIR)/lane_count.log 2>&1; then \
	  echo "final checks passed a database with a lane beyond the count"; exit 1; fi
	grep -q '^FAIL lanes:.* beyond' $(FINAL_CHECKS_DIR)/lane_count.rpt
	grep -q '^FINAL CHECKS FAIL' $(FINAL_CHECKS_DIR)/lane_count.rpt
	CHECK_ODB=$(abspath $(CHECK_ODB)) WEAK_ODB=$(abspath $(FINAL_CHECKS_DIR)/weak_loop.odb) \
	  $(FINAL_CHECKS_RUN) flow/scripts/weaken_loop.tcl > $(FINAL_CHECKS_DIR)/weaken_loop.log 2>&1
	if CHECK_ODB=$(abspath $(FINAL_CHECKS_DIR)/weak_loop.odb) \
	  CHECK_REPORT=$(abspath $(FINAL_CHECKS_DIR)/weak_loop.rpt) \
	  $(FINAL_CHECKS_RUN) flow/scripts/final_checks.tcl > $(FINAL_CHECKS_DIR)/weak_loop.log 2>&1; then \
	  echo "final checks passed a database with slow lane loops"; exit 1; fi
	test $$(grep -c '^FAIL loop_lane' $(FINAL_CHECKS_DIR)/weak_loop.rpt) -eq $(CHECK_LANES)
	grep -q '^FINAL CHECKS FAIL' $(FINAL_CHECKS_DIR)/weak_loop.rpt
	@grep -E '^FAIL' $(FINAL_CHECKS_DIR)/tight_limits.rpt $(FINAL_CHECKS_DIR)/lane_count.rpt $(FINAL_CHECKS_DIR)/weak_loop.rpt
	@echo "final checks rejected every bad input"
