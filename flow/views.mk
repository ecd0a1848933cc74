# Molonglo-FPC hand-off views of the final database, and their check
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

# The run's name goes into every view's header. It must not change between
# two builds of one commit, since sign-off compares committed views with built
# ones. The committed views are those of the release run.
VIEW_DIR := $(FLOW_BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_THREADS := 4
VIEW_RESULTS := final.odb final.spef final.v final.gds scan_chains.json

VIEW_ENV = TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) ORFS_VARS=$(abspath $(ORFS_VARS)) \
  FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) FLOW_SDC=$(abspath $(FUNC_SDC))
VIEW_TOOL = $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS)

.PHONY: views views-check views-check-bad

# The views are taken from the results as they stand, so make gds comes first.
# Naming the results as prerequisites would let make run the flow again.
define need_results
	@for file in $(VIEW_RESULTS); do \
	  test -s $(FLOW_RESULTS)/$$file || { echo "$@: no $(FLOW_RESULTS)/$$file, run make gds first"; exit 1; }; \
	done
endef

# abstract and scan table in one session, then each corner's model in its own
views:
	$(need_results)
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/work
	for step in abstract $(VIEW_CORNERS); do \
	  VIEW_STEP=$$step VIEW_RUN='$(VIEW_RUN)' ABSTRACT_RUN='$(ABSTRACT_RUN)' VIEW_DIR=$(abspath $(VIEW_DIR)) $(VIEW_ENV) \
	    $(VIEW_TOOL) flow/scripts/views.tcl > $(VIEW_DIR)/work/$$step.log 2>&1 \
	    || { tail -3 $(VIEW_DIR)/work/$$step.log; echo "views: step $$step failed"; exit 1; }; \
	done
	for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) flow/scripts/write_models.py --corner $$corner --run '$(VIEW_RUN)' \
	    --skeleton $(VIEW_DIR)/work/writer_$$corner.lib --arcs $(VIEW_DIR)/work/molonglo_$$corner.arcs \
	    --late $(VIEW_DIR)/molonglo_$$corner.lib --early $(VIEW_DIR)/molonglo_$${corner}_early.lib; \
	done
	cp $(FLOW_RESULTS)/final.v $(VIEW_DIR)/molonglo.v
	cp $(FLOW_RESULTS)/final.spef $(VIEW_DIR)/molonglo.spef
	cp $(FLOW_RESULTS)/final.gds $(VIEW_DIR)/molonglo.gds
	$(MAKE) --no-print-directory view-sdc VIEW_RUN='$(VIEW_RUN)'
	for view in molonglo.lef molonglo_scan.txt $(VIEW_CORNERS:%=molonglo_%.lib) $(VIEW_CORNERS:%=molonglo_%_early.lib) \
	  $(VIEW_SDC_CASES:%=molonglo_%.sdc) molonglo.v molonglo.spef molonglo.gds; do \
	  test -s $(VIEW_DIR)/$$view || { echo "views: $$view is missing"; exit 1; }; \
	done
	ls -l $(VIEW_DIR)

# views check
# The figures of the final database: its pins and macros, and flat timing at
# each corner with the SDC's derates, at a slew and loads of the check's own.
VIEWS_CHECK_DIR ?= $(GRADE_BUILD)/views_check
VIEWS_CHECK = $(PYTHON) flow/scripts/check_views.py --views $(VIEW_DIR) --run '$(VIEW_RUN)' --abstract-run '$(ABSTRACT_RUN)' \
  --layout $(VIEWS_CHECK_DIR)/layout.txt $(foreach corner,$(VIEW_CORNERS),--flat $(corner)=$(VIEWS_CHECK_DIR)/flat_$(corner).txt)

define views_figures
	$(need_results)
	@mkdir -p $(@D)
	CHECK_STEP=$(1) CHECK_OUT=$(abspath $@) $(VIEW_ENV) $(VIEW_TOOL) flow/scripts/check_views.tcl \
	  > $(basename $@).log 2>&1 || { tail -3 $(basename $@).log; echo "views-check: step $(1) failed"; exit 1; }
endef

$(VIEWS_CHECK_DIR)/layout.txt: flow/scripts/check_views.tcl
	$(call views_figures,layout)

$(VIEWS_CHECK_DIR)/flat_%.txt: flow/scripts/check_views.tcl $(FUNC_SDC)
	$(call views_figures,$*)

VIEWS_FIGURES := $(VIEWS_CHECK_DIR)/layout.txt $(VIEW_CORNERS:%=$(VIEWS_CHECK_DIR)/flat_%.txt)

# Each corner's two models as OpenSTA reads them, late with -max and early with -min
STA ?= sta
define views_reading
	@mkdir -p $(dir $(3))
	CHECK_OUT=$(abspath $(3)) MODEL_LATE=$(abspath $(VIEW_DIR))/molonglo_$(1).lib MODEL_EARLY=$(abspath $(VIEW_DIR))/$(2).lib \
	  $(STA) -no_init -exit flow/scripts/check_reading.tcl > $(basename $(3)).log 2>&1 \
	  || { tail -3 $(basename $(3)).log; echo "views-check: reading of $(1) failed"; exit 1; }
endef

$(VIEWS_CHECK_DIR)/reading_%.txt: flow/scripts/check_reading.tcl
	$(call views_reading,$*,molonglo_$*_early,$@)

VIEWS_READINGS := $(VIEW_CORNERS:%=$(VIEWS_CHECK_DIR)/reading_%.txt)

# The figures are measured again on every check, since the database may have changed
views-check:
	rm -f $(VIEWS_FIGURES) $(VIEWS_READINGS)
	$(MAKE) --no-print-directory $(VIEWS_FIGURES) $(VIEWS_READINGS)
	rm -f $(VIEWS_CHECK_DIR)/views_check.rpt
	$(VIEWS_CHECK) $(foreach corner,$(VIEW_CORNERS),--reading $(corner)=$(VIEWS_CHECK_DIR)/reading_$(corner).txt) \
	  --report $(VIEWS_CHECK_DIR)/views_check.rpt > /dev/null || true
	grep -E '^(PASS|FAIL|NOTE|VIEWS)' $(VIEWS_CHECK_DIR)/views_check.rpt
	grep -q '^VIEWS CHECK PASS' $(VIEWS_CHECK_DIR)/views_check.rpt
	$(MAKE) --no-print-directory view-sdc-check

# bad inputs
# The check must fail a copy of the abstract with one pin moved 0.864 um
# along its edge, an SS model with one setup arc 20 ps pessimistic, an early
# SS model with one hold arc 20 ps optimistic, and an FF model with the SS
# clock to output, each for that fault alone.
VIEWS_BAD_DIR := $(VIEWS_CHECK_DIR)/bad
VIEWS_MOVED_PIN := out_valid
VIEWS_SHIFTED_ARC := in_valid
VIEWS_SHIFTED_HOLD := out_ready

views-check-bad: $(VIEWS_FIGURES)
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	$(PYTHON) flow/scripts/spoil_views.py move-pin --pin $(VIEWS_MOVED_PIN) --by -0.864 \
	  $(VIEW_DIR)/molonglo.lef $(VIEWS_BAD_DIR)/moved_pin.lef
	if $(VIEWS_CHECK) --lef $(VIEWS_BAD_DIR)/moved_pin.lef --report $(VIEWS_BAD_DIR)/moved_pin.rpt > /dev/null; then \
	  echo "views-check passed an abstract with $(VIEWS_MOVED_PIN) moved"; exit 1; fi
	test "$$(grep '^FAIL' $(VIEWS_BAD_DIR)/moved_pin.rpt | cut -d: -f1)" = "FAIL lef_pins"
	grep -q "^FAIL lef_pins: .*'$(VIEWS_MOVED_PIN) at" $(VIEWS_BAD_DIR)/moved_pin.rpt
	$(PYTHON) flow/scripts/spoil_views.py shift-arc --pin $(VIEWS_SHIFTED_ARC) --arc setup_rising --by 20 \
	  $(VIEW_DIR)/molonglo_SS.lib $(VIEWS_BAD_DIR)/shifted_arc_SS.lib
	if $(VIEWS_CHECK) --liberty SS=$(VIEWS_BAD_DIR)/shifted_arc_SS.lib --report $(VIEWS_BAD_DIR)/shifted_arc.rpt \
	  > /dev/null; then echo "views-check passed an SS model with a pessimistic setup arc"; exit 1; fi
	test "$$(grep '^FAIL' $(VIEWS_BAD_DIR)/shifted_arc.rpt | cut -d: -f1-2)" = "FAIL timing_SS: in_* setup"
	grep -qE '^FAIL timing_SS: in_\* setup: .* worst \+2[01]\.[0-9]+ ps at $(VIEWS_SHIFTED_ARC) rise ' \
	  $(VIEWS_BAD_DIR)/shifted_arc.rpt
	$(PYTHON) flow/scripts/spoil_views.py shift-arc --pin $(VIEWS_SHIFTED_HOLD) --arc hold_rising --by -20 \
	  $(VIEW_DIR)/molonglo_SS_early.lib $(VIEWS_BAD_DIR)/shifted_hold_SS_early.lib
	if $(VIEWS_CHECK) --liberty SS_early=$(VIEWS_BAD_DIR)/shifted_hold_SS_early.lib \
	  --report $(VIEWS_BAD_DIR)/shifted_hold.rpt > /dev/null; then \
	  echo "views-check passed an early SS model with an optimistic hold arc"; exit 1; fi
	test "$$(grep '^FAIL' $(VIEWS_BAD_DIR)/shifted_hold.rpt | cut -d: -f1-2)" = "FAIL timing_SS_early: out_ready hold"
	grep -qE '^FAIL timing_SS_early: out_ready hold: .* worst -1[89]\.[0-9]+ ps at $(VIEWS_SHIFTED_HOLD) rise ' \
	  $(VIEWS_BAD_DIR)/shifted_hold.rpt
	$(PYTHON) flow/scripts/spoil_views.py swap-arcs --arc rising_edge --from $(VIEW_DIR)/molonglo_SS.lib \
	  $(VIEW_DIR)/molonglo_FF.lib $(VIEWS_BAD_DIR)/slow_outputs_FF.lib
	if $(VIEWS_CHECK) --liberty FF=$(VIEWS_BAD_DIR)/slow_outputs_FF.lib --report $(VIEWS_BAD_DIR)/slow_outputs.rpt \
	  > /dev/null; then echo "views-check passed an FF model with the SS clock to output"; exit 1; fi
	test "$$(grep '^FAIL' $(VIEWS_BAD_DIR)/slow_outputs.rpt | cut -d: -f1-2 | sort -u | tr '\n' ,)" = \
	  "FAIL timing_FF: in_ready clock to output,FAIL timing_FF: out_* clock to output,FAIL timing_FF: reg_* clock to output,FAIL timing_FF: scan_out clock to output,"
	$(call views_reading,SS,molonglo_SS,$(VIEWS_BAD_DIR)/late_only_SS.txt)
	if $(VIEWS_CHECK) --reading SS=$(VIEWS_BAD_DIR)/late_only_SS.txt --report $(VIEWS_BAD_DIR)/late_only.rpt \
	  > /dev/null; then echo "views-check passed a reading of the late SS model for hold"; exit 1; fi
	test "$$(grep '^FAIL' $(VIEWS_BAD_DIR)/late_only.rpt | cut -d: -f1)" = "FAIL reading_SS"
	@grep -h '^FAIL' $(VIEWS_BAD_DIR)/moved_pin.rpt $(VIEWS_BAD_DIR)/shifted_arc.rpt $(VIEWS_BAD_DIR)/shifted_hold.rpt \
	  $(VIEWS_BAD_DIR)/slow_outputs.rpt $(VIEWS_BAD_DIR)/late_only.rpt
	$(MAKE) --no-print-directory view-sdc-check-bad
	@echo "views-check rejected every bad input"

-include flow/view_sdc.mk
