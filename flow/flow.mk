# Molonglo-FPC physical flow: ORFS synthesis, then the project's own stages
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
OPENROAD ?= openroad

FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_STAMPS := $(FLOW_BUILD)/stamps
SYNTH_RESULTS := $(SYNTH_BUILD)/results
SYNTH_STAMPS := $(SYNTH_BUILD)/stamps
ORFS_WORK := $(SYNTH_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/molonglo/base
ORFS_VARS := $(ORFS_WORK)/objects/asap7/molonglo/base/vars.tcl

FLOW_RTL := $(sort $(wildcard rtl/*.sv))
STAGE_SCRIPTS := flow/scripts/load.tcl $(GRADE_SETTINGS)

# The platform overwrites DONT_USE_CELLS from the design's config, so it is
# given on make's command line. DFFHQx4 is kept out because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(ORFS_WORK)) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

STAGE_ENV = ORFS_VARS=$(abspath $(ORFS_VARS)) \
  FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) \
  FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) \
  FLOW_SDC=$(abspath $(FUNC_SDC)) \
  GRADE_SETTINGS=$(if $(GRADE_SETTINGS),$(abspath $(GRADE_SETTINGS)))
RUN_OPENROAD = $(STAGE_ENV) $(OPENROAD) -exit -no_init -threads $(NUM_CORES)

.PHONY: synth floorplan pdn scan place timing layout ci-flow ci-flow-bad check-floorplan \
  check-floorplan-case early clean-flow FORCE

synth: $(FLOW_RESULTS)/1_synth.v
floorplan: $(FLOW_RESULTS)/floorplan.odb
pdn: $(FLOW_RESULTS)/pdn.odb
scan: $(FLOW_RESULTS)/scan.odb
place: $(FLOW_RESULTS)/place.odb
timing: $(FLOW_REPORTS)/place_timing.rpt
layout: $(FLOW_REPORTS)/place.png

# content stamps
# A stamp holds the hash of its stage's inputs and the previous stage's stamp.
# It is rewritten only when that hash changes, so a stage reruns when the
# content of an input changes and never for a file that was only touched.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_STAMPS)/settings.sha256: FORCE
	$(call content_stamp,flow/config.mk,$(DONT_USE_CELLS) $(VERILOG_FILES))

$(SYNTH_STAMPS)/synth.sha256: $(SYNTH_STAMPS)/settings.sha256 FORCE
	$(call content_stamp,$< $(FLOW_RTL) $(SYNTH_SDC))

$(FLOW_STAMPS)/floorplan.sha256: $(SYNTH_STAMPS)/synth.sha256 FORCE
	$(call content_stamp,$< flow/scripts/floorplan.tcl $(STAGE_SCRIPTS) $(FUNC_SDC))

$(FLOW_STAMPS)/pdn.sha256: $(FLOW_STAMPS)/floorplan.sha256 FORCE
	$(call content_stamp,$< flow/scripts/pdn.tcl $(STAGE_SCRIPTS))

$(FLOW_STAMPS)/scan.sha256: $(FLOW_STAMPS)/pdn.sha256 FORCE
	$(call content_stamp,$< flow/scripts/scan_swap.tcl $(STAGE_SCRIPTS))

$(FLOW_STAMPS)/place.sha256: $(FLOW_STAMPS)/scan.sha256 FORCE
	$(call content_stamp,$< flow/scripts/place.tcl $(STAGE_SCRIPTS) $(FUNC_SDC))

# The stages read the kit's lists from the variables that ORFS resolved
$(ORFS_VARS): $(SYNTH_STAMPS)/settings.sha256
	$(ORFS_MAKE) vars > /dev/null

# synthesis, by ORFS with the project's settings
$(SYNTH_RESULTS)/1_synth.v: $(SYNTH_STAMPS)/synth.sha256 $(ORFS_VARS)
	mkdir -p $(SYNTH_RESULTS) $(SYNTH_BUILD)/reports $(SYNTH_BUILD)/logs
	$(ORFS_MAKE) clean_synth > /dev/null
	$(ORFS_MAKE) synth 2>&1 | tee $(SYNTH_BUILD)/logs/synth.log > /dev/null
	cp $(ORFS_WORK)/reports/asap7/molonglo/base/synth_stat.txt $(SYNTH_BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Another grade starts from a copy of that netlist in its own folder
ifneq ($(FLOW_RESULTS),$(SYNTH_RESULTS))
$(FLOW_RESULTS)/1_synth.v: $(SYNTH_RESULTS)/1_synth.v
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	cp $< $@
endif

# own stages, each from the previous database
$(FLOW_RESULTS)/floorplan.odb: $(FLOW_STAMPS)/floorplan.sha256 $(FLOW_RESULTS)/1_synth.v
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	$(RUN_OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/floorplan.log > /dev/null

$(FLOW_RESULTS)/pdn.odb: $(FLOW_STAMPS)/pdn.sha256 $(FLOW_RESULTS)/floorplan.odb
	$(RUN_OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(FLOW_LOGS)/pdn.log > /dev/null

$(FLOW_RESULTS)/scan.odb: $(FLOW_STAMPS)/scan.sha256 $(FLOW_RESULTS)/pdn.odb
	$(RUN_OPENROAD) flow/scripts/scan_swap.tcl 2>&1 | tee $(FLOW_LOGS)/scan.log > /dev/null

$(FLOW_RESULTS)/place.odb: $(FLOW_STAMPS)/place.sha256 $(FLOW_RESULTS)/scan.odb
	$(RUN_OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(FLOW_LOGS)/place.log > /dev/null

# reports of the placed design
$(FLOW_REPORTS)/place_timing.rpt: $(FLOW_RESULTS)/place.odb flow/scripts/report_timing.tcl
	FLOW_STAGE=place $(RUN_OPENROAD) flow/scripts/report_timing.tcl 2>&1 | tee $(FLOW_LOGS)/place_timing.log > $@

$(FLOW_REPORTS)/place.png: $(FLOW_RESULTS)/place.odb flow/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=place IMAGE=$(abspath $@) $(RUN_OPENROAD) flow/scripts/save_image.tcl \
	  2>&1 | tee $(FLOW_LOGS)/place_image.log > /dev/null

# CI: synthesis through placement, held to its constraints, macros and grid
# An ECO, which has no placement stage of its own, runs the same check on its
# final database as an own check.
CHECK_STAGE := $(if $(filter 1,$(ECO)),final,place)

ci-flow: $(FLOW_RESULTS)/$(CHECK_STAGE).odb
	CHECK_STAGE=$(CHECK_STAGE) $(RUN_OPENROAD) flow/scripts/ci_checks.tcl 2>&1 | tee $(FLOW_LOGS)/ci_checks.log
	! grep -E 'WARNING STA-[0-9]+\].*(not found|no valid objects)' $(FLOW_LOGS)/ci_checks.log

# bad input
# The check must fail the same database against a copy of the SDC in which
# rst_reg_n keeps its bound to reg_ack and loses the one to reg_rdata, and name
# the reg_rdata bits it leaves untimed. The copy must differ from the SDC in
# exactly the two narrowed lines, so that a reworded bound stops the target
# instead of testing an unchanged SDC.
CI_FLOW_BAD_DIR := $(FLOW_BUILD)/ci_flow_bad
CI_FLOW_BAD_SDC := $(CI_FLOW_BAD_DIR)/reg_ack_only.sdc

ci-flow-bad: $(FLOW_RESULTS)/$(CHECK_STAGE).odb
	rm -rf $(CI_FLOW_BAD_DIR)
	mkdir -p $(CI_FLOW_BAD_DIR)
	sed '/-from \[get_ports rst_reg_n\] -to \[get_ports {reg_ack reg_rdata\[\*\]}\]$$/s/{reg_ack reg_rdata\[\*\]}/reg_ack/' \
	  $(FUNC_SDC) > $(CI_FLOW_BAD_SDC)
	test $$(diff $(FUNC_SDC) $(CI_FLOW_BAD_SDC) | grep -c '^>') -eq 2 \
	  && grep -q '^set_max_delay .*-from \[get_ports rst_reg_n\] -to \[get_ports reg_ack\]$$' $(CI_FLOW_BAD_SDC) \
	  && grep -q '^set_false_path -hold -from \[get_ports rst_reg_n\] -to \[get_ports reg_ack\]$$' $(CI_FLOW_BAD_SDC) \
	  || { echo "ci-flow-bad: no rst_reg_n bounds to {reg_ack reg_rdata[*]} to narrow in $(FUNC_SDC)"; exit 1; }
	if $(STAGE_ENV) FLOW_SDC=$(abspath $(CI_FLOW_BAD_SDC)) FLOW_REPORTS=$(abspath $(CI_FLOW_BAD_DIR)) CHECK_STAGE=$(CHECK_STAGE) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/ci_checks.tcl > $(CI_FLOW_BAD_DIR)/ci_checks.log 2>&1; then \
	  echo "ci-flow passed rst_reg_n without its bound to reg_rdata"; exit 1; fi
	grep -q 'unconstrained items, 0 macro faults' $(CI_FLOW_BAD_DIR)/ci_checks.log
	grep '^Unconstrained: .*: rst_reg_n to reg_rdata\[[0-9]*\]$$' $(CI_FLOW_BAD_DIR)/ci_checks.log
	! grep '^Unconstrained:' $(CI_FLOW_BAD_DIR)/ci_checks.log | grep -v ': rst_reg_n to reg_rdata\['
	@echo "ci-flow rejected rst_reg_n unbounded to reg_rdata"

# floorplan targets on the grid database (utilization) and the placed one
check-floorplan: $(FLOW_RESULTS)/pdn.odb $(FLOW_RESULTS)/place.odb check-floorplan-case
	CHECK_DESIGN=$(abspath $(FLOW_RESULTS)/pdn.odb) $(RUN_OPENROAD) flow/scripts/check_floorplan.tcl
	CHECK_DESIGN=$(abspath $(FLOW_RESULTS)/place.odb) $(RUN_OPENROAD) flow/scripts/check_floorplan.tcl

# The check must reject a floorplan with a turned macro, a bank off the east
# edge and an input pin on the north edge.
check-floorplan-case: $(ORFS_VARS)
	@mkdir -p $(FLOW_LOGS)
	if CHECK_DESIGN=$(abspath tests/cases/floorplan_bad.def) $(RUN_OPENROAD) flow/scripts/check_floorplan.tcl \
	  > $(FLOW_LOGS)/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep -q '^FAIL macro: u_line_stager' $(FLOW_LOGS)/check_floorplan_case.log
	grep -q '^FAIL macro: u_out_fifo' $(FLOW_LOGS)/check_floorplan_case.log
	grep -q '^FAIL pin_sides' $(FLOW_LOGS)/check_floorplan_case.log
	@echo "check_floorplan rejected the bad floorplan"

# sign-off's early checks on the placed database
early: $(FLOW_RESULTS)/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/place.odb

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs $(FLOW_BUILD)/stamps
	$(if $(filter $(FLOW_BUILD),$(SYNTH_BUILD)),rm -rf $(ORFS_WORK))

FORCE:
