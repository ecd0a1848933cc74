# Molonglo-FPC reports on the final database for the run records
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
OPENROAD ?= openroad

.PHONY: clock-insertion clock-insertion-bad

# The report reads the final database as built and never reruns a stage, so
# the database and its SPEF are tested for rather than made.
INSERTION_DIR := $(GRADE_BUILD)/clock_insertion
INSERTION_REPORT := $(FLOW_REPORTS)/clock_insertion.rpt
INSERTION_ODB ?= $(FLOW_RESULTS)/final.odb
INSERTION_SPEF ?= $(FLOW_RESULTS)/final.spef
INSERTION_RUN = ORFS_VARS=$(abspath $(ORFS_VARS)) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp \
  INSERTION_ODB=$(abspath $(INSERTION_ODB)) INSERTION_SPEF=$(abspath $(INSERTION_SPEF)) \
  $(OPENROAD) -exit -no_init -threads 3 flow/scripts/clock_insertion.tcl

# Every row below must appear once per corner with numbers only: clock, key
# and the count of numbers that follow.
INSERTION_ROWS := 'clk clk 2' 'clk_reg clk_reg 2' 'clk flop 4' 'clk gated 4' 'clk sram 4' \
  'clk_reg flop 4' 'clk in 4' 'clk out 4' 'clk_reg reg 4' 'clk scan 4' 'clk_reg scan 4' \
  'clk ports 3' 'clk_reg ports 3'
INSERTION_CORNERS := SS TT FF

define check_insertion
	for corner in $(INSERTION_CORNERS); do \
	  test $$(grep -c "^Clock insertion delay at $$corner," $(1)) -eq 1 || { echo "$(1): no $$corner report"; exit 1; }; \
	  for row in $(INSERTION_ROWS); do \
	    set -- $$row; \
	    pattern="^$$corner +$$1 +$$2( +-?[0-9]+(\.[0-9]+)?){$$3}"'$$'; \
	    found=$$(grep -cE "$$pattern" $(1) || true); \
	    test "$$found" -eq 1 || { echo "$(1): $$found rows of $$corner $$1 $$2 with $$3 numbers"; exit 1; }; \
	  done; \
	done
endef

clock-insertion:
	test -f $(INSERTION_ODB)
	test -f $(INSERTION_SPEF)
	test -f $(ORFS_VARS)
	@mkdir -p $(INSERTION_DIR)
	rm -f $(INSERTION_REPORT) $(INSERTION_DIR)/ss.rpt $(INSERTION_DIR)/tt.rpt $(INSERTION_DIR)/ff.rpt
	for corner in $(INSERTION_CORNERS); do \
	  part=$(INSERTION_DIR)/$${corner,,}; \
	  INSERTION_CORNER=$$corner INSERTION_REPORT=$(abspath $(INSERTION_DIR))/$${corner,,}.rpt \
	    FLOW_SDC=$(abspath $(FUNC_SDC)) $(INSERTION_RUN) > $$part.log 2>&1 \
	    || { tail -3 $$part.log; exit 1; }; \
	done
	cat $(INSERTION_DIR)/ss.rpt $(INSERTION_DIR)/tt.rpt $(INSERTION_DIR)/ff.rpt > $(INSERTION_REPORT)
	$(call check_insertion,$(INSERTION_REPORT))
	cat $(INSERTION_REPORT)

# bad inputs
# With clk_reg moved onto rst_reg_n, where it reaches no clock pin, the script
# must stop. The check must refuse a report without the SRAM row at FF, and
# one whose mean at SS for the gated flops does not parse.
clock-insertion-bad: clock-insertion
	sed 's/-name clk_reg -period 10000 \[get_ports clk_reg\]/-name clk_reg -period 10000 [get_ports rst_reg_n]/' \
	  $(FUNC_SDC) > $(INSERTION_DIR)/no_sinks.sdc
	! cmp -s $(FUNC_SDC) $(INSERTION_DIR)/no_sinks.sdc
	rm -f $(INSERTION_DIR)/no_sinks.rpt
	if INSERTION_CORNER=SS INSERTION_REPORT=$(abspath $(INSERTION_DIR))/no_sinks.rpt \
	  FLOW_SDC=$(abspath $(INSERTION_DIR))/no_sinks.sdc $(INSERTION_RUN) > $(INSERTION_DIR)/no_sinks.log 2>&1; then \
	  echo "clock insertion passed a clock without sinks"; exit 1; fi
	grep -q 'clk_reg reaches no flop or SRAM clock pin' $(INSERTION_DIR)/no_sinks.log
	test ! -e $(INSERTION_DIR)/no_sinks.rpt
	grep -vE '^FF +clk +sram ' $(INSERTION_REPORT) > $(INSERTION_DIR)/no_sram.rpt
	if ( $(call check_insertion,$(INSERTION_DIR)/no_sram.rpt) ); then \
	  echo "the check passed a report without an SRAM row"; exit 1; fi
	sed -E 's/^(SS +clk +gated +[0-9]+ +[0-9.]+) +[0-9.]+/\1     nan/' $(INSERTION_REPORT) > $(INSERTION_DIR)/unparsed.rpt
	! cmp -s $(INSERTION_REPORT) $(INSERTION_DIR)/unparsed.rpt
	if ( $(call check_insertion,$(INSERTION_DIR)/unparsed.rpt) ); then \
	  echo "the check passed a report with an unparsed mean"; exit 1; fi
	@echo "clock insertion rejected every bad input"

# hold cells by the class of the sink they delay, at the clock-tree and final stages
.PHONY: hold-buffers hold-buffers-bad

HOLD_DIR := $(GRADE_BUILD)/hold_buffers
HOLD_RESULTS ?= $(FLOW_RESULTS)
HOLD_REPORT := $(FLOW_REPORTS)/hold_buffers.rpt
HOLD_STAGES := cts final
# An ECO has no clock-tree stage of its own: its first database is the patched
# release database, which holds the release's hold cells
ifeq ($(ECO),1)
HOLD_STAGES := eco_patch final
endif
HOLD_FIRST := $(firstword $(HOLD_STAGES))
HOLD_RUN = $(OPENROAD) -exit -no_init flow/scripts/hold_buffers.tcl

# Release 1.1 keeps at most half of the hold cells of release 1.0 (run r16 at
# final) and at most half of their area. HOLD_BOUNDS=0 reports without them.
HOLD_R16_CELLS := 5688
HOLD_R16_AREA := 414.655
HOLD_BOUNDS ?= 1

define hold_report
	for stage in $(HOLD_STAGES); do \
	  test -f $(1)/$$stage.odb || { echo "hold-buffers: no $$stage database in $(1)" >&2; exit 1; }; \
	  HOLD_ODB=$(abspath $(1))/$$stage.odb $(HOLD_RUN) > $(3)/$$stage.log 2>&1 \
	    || { tail -3 $(3)/$$stage.log >&2; echo "hold-buffers: the $$stage database failed" >&2; exit 1; }; \
	  grep -q '^Hold total: [0-9]* cells, [0-9.]* um2$$' $(3)/$$stage.log \
	    || { echo "hold-buffers: no total for $$stage" >&2; exit 1; }; \
	  echo "== $$stage"; sed -n '/^Hold cells of/,$$p' $(3)/$$stage.log; \
	done > $(2)
endef

hold-buffers:
	@mkdir -p $(HOLD_DIR) $(FLOW_REPORTS)
	rm -f $(HOLD_REPORT)
	$(call hold_report,$(HOLD_RESULTS),$(HOLD_DIR)/report.txt,$(HOLD_DIR))
	cp $(HOLD_DIR)/report.txt $(HOLD_REPORT)
	cat $(HOLD_REPORT)
	@if [ "$(HOLD_BOUNDS)" = 1 ]; then \
	  sed -n '/^== final/,$$p' $(HOLD_REPORT) | grep '^Hold total:' | \
	    awk -v cells=$(HOLD_R16_CELLS) -v area=$(HOLD_R16_AREA) '{ \
	      printf "final: %d hold cells against at most %d, %.1f um2 against at most %.1f\n", $$3, cells / 2, $$5, area / 2; \
	      exit !($$3 <= cells / 2 && $$5 <= area / 2) }' \
	    || { echo "hold-buffers: more than half of release 1.0's hold cells or area at final"; exit 1; }; \
	fi

# bad inputs
# The report must stop on a results folder without the clock-tree database,
# on a database cut short, and on a hold cell that drives a clock pin.
HOLD_BAD := $(HOLD_DIR)/bad
hold-buffers-bad:
	rm -rf $(HOLD_BAD)
	mkdir -p $(HOLD_BAD)/missing $(HOLD_BAD)/cut $(HOLD_BAD)/clock_pin
	ln -s $(abspath $(HOLD_RESULTS))/final.odb $(HOLD_BAD)/missing/final.odb
	if ( $(call hold_report,$(HOLD_BAD)/missing,$(HOLD_BAD)/missing.txt,$(HOLD_BAD)/missing) ) > $(HOLD_BAD)/missing.log 2>&1; then \
	  echo "hold-buffers passed a folder without the $(HOLD_FIRST) database"; exit 1; fi
	grep -q 'no $(HOLD_FIRST) database' $(HOLD_BAD)/missing.log
	head -c 4000000 $(HOLD_RESULTS)/$(HOLD_FIRST).odb > $(HOLD_BAD)/cut/$(HOLD_FIRST).odb
	ln -s $(abspath $(HOLD_RESULTS))/final.odb $(HOLD_BAD)/cut/final.odb
	if ( $(call hold_report,$(HOLD_BAD)/cut,$(HOLD_BAD)/cut.txt,$(HOLD_BAD)/cut) ) > $(HOLD_BAD)/cut.log 2>&1; then \
	  echo "hold-buffers passed a database cut short"; exit 1; fi
	grep -q 'the $(HOLD_FIRST) database failed' $(HOLD_BAD)/cut.log
	HOLD_ODB=$(abspath $(HOLD_RESULTS))/final.odb HOLD_SPOILED=$(abspath $(HOLD_BAD))/clock_pin/final.odb \
	  $(OPENROAD) -exit -no_init flow/scripts/spoil_hold.tcl > $(HOLD_BAD)/spoil.log 2>&1
	ln -s $(abspath $(HOLD_RESULTS))/$(HOLD_FIRST).odb $(HOLD_BAD)/clock_pin/$(HOLD_FIRST).odb
	if ( $(call hold_report,$(HOLD_BAD)/clock_pin,$(HOLD_BAD)/clock_pin.txt,$(HOLD_BAD)/clock_pin) ) > $(HOLD_BAD)/clock_pin.log 2>&1; then \
	  echo "hold-buffers passed a hold cell on a clock pin"; exit 1; fi
	grep -q 'which has no class' $(HOLD_BAD)/clock_pin/final.log
	@echo "hold-buffers rejected every bad input"
