# Molonglo-FPC view SDCs and their check, read with flow/views.mk
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3

VIEW_SDC_WORK := $(VIEW_DIR)/work/sdc
VIEW_SDC_HELPER := /opt/signoff/sdc.tcl
VIEW_SDC_MODES := func shift
VIEW_SDC_CASES := $(foreach mode,$(VIEW_SDC_MODES),$(VIEW_CORNERS:%=$(mode)_%))
VIEW_SDC_FILES := $(VIEW_SDC_CASES:%=$(VIEW_DIR)/molonglo_%.sdc)

# the flow's SDC of each mode, as the grade gives it
MODE_SDC_func := $(FUNC_SDC)
MODE_SDC_shift := $(SHIFT_SDC)
VIEW_SDC_ENV = $(VIEW_ENV) VIEW_RUN='$(VIEW_RUN)' VIEW_DIR=$(abspath $(VIEW_DIR)) \
  VIEW_SDC_WORK=$(abspath $(VIEW_SDC_WORK)) VIEW_SDC_HELPER=$(VIEW_SDC_HELPER) \
  VIEW_SDC_ROOT=$(abspath .) VIEW_SDC_SOURCE_func=$(MODE_SDC_func) VIEW_SDC_SOURCE_shift=$(MODE_SDC_shift)

.PHONY: view-sdc view-sdc-check view-sdc-check-bad

# Each mode and corner is measured in a session of its own, as sign-off reads it
VIEW_SDC_SESSIONS := $(VIEW_SDC_CASES)

view-sdc:
	$(need_results)
	rm -rf $(VIEW_SDC_WORK) $(VIEW_SDC_FILES)
	mkdir -p $(VIEW_SDC_WORK)
	for session in $(VIEW_SDC_SESSIONS); do \
	  mode=$${session%_*}; corners=$${session#*_}; \
	  VIEW_SDC_STEP=measure VIEW_SDC_MODE=$$mode VIEW_SDC_CORNERS="$$corners" VIEW_SDC_CANDIDATES= \
	    VIEW_SDC_SOURCE=$(abspath .)/$$(if [ $$mode = func ]; then echo $(MODE_SDC_func); else echo $(MODE_SDC_shift); fi) \
	    VIEW_SDC_OUT=$(abspath $(VIEW_SDC_WORK))/measure_$$session.txt \
	    $(VIEW_SDC_ENV) $(VIEW_TOOL) flow/scripts/view_sdc.tcl > $(VIEW_SDC_WORK)/$$session.log 2>&1 \
	    || { tail -3 $(VIEW_SDC_WORK)/$$session.log; echo "view-sdc: session $$session failed"; exit 1; }; \
	done
	VIEW_SDC_STEP=write $(VIEW_SDC_ENV) $(VIEW_TOOL) flow/scripts/view_sdc.tcl > $(VIEW_SDC_WORK)/write.log 2>&1 \
	  || { grep -v '^\[INFO' $(VIEW_SDC_WORK)/write.log | tail -12; echo "view-sdc: SDCs not handed over, see $(VIEW_SDC_WORK)"; exit 1; }
	for file in $(VIEW_SDC_FILES); do \
	  test -s $$file || { echo "view-sdc: $$file is missing"; exit 1; }; \
	done
	grep -h '^#   clk' $(VIEW_SDC_FILES)

# check
# Each mode and corner is read twice, the flow's SDC as sign-off reads it and
# the view as a chip reads it, each in a session of its own, because OpenSTA
# can't take back the constraints of a session.
VIEW_SDC_CHECK_DIR ?= $(VIEWS_CHECK_DIR)/sdc
VIEW_SDC_CHECK_CORNERS := SS TT FF
VIEW_SDC_CHECK_CASES := $(foreach mode,$(VIEW_SDC_MODES),$(VIEW_SDC_CHECK_CORNERS:%=$(mode)_%))
VIEW_SDC_FIGURES := $(foreach read,flow view,$(VIEW_SDC_CHECK_CASES:%=$(VIEW_SDC_CHECK_DIR)/$(read)_%.txt))

case_mode = $(firstword $(subst _, ,$(1)))
case_corner = $(lastword $(subst _, ,$(1)))

# $(1) flow or view, $(2) the case, $(3) the SDC
define view_sdc_figures
	$(need_results)
	@mkdir -p $(@D)
	CHECK_READ=$(1) CHECK_MODE=$(call case_mode,$(2)) CHECK_CORNER=$(call case_corner,$(2)) \
	  CHECK_SDC=$(abspath $(3)) CHECK_HELPER=$(VIEW_SDC_HELPER) CHECK_OUT=$(abspath $@) \
	  $(VIEW_ENV) $(VIEW_TOOL) flow/scripts/check_view_sdc.tcl > $(basename $@).log 2>&1 \
	  || { tail -3 $(basename $@).log; echo "view-sdc-check: $(1) session $(2) failed"; exit 1; }
endef

$(VIEW_SDC_CHECK_DIR)/flow_%.txt: flow/scripts/check_view_sdc.tcl
	$(call view_sdc_figures,flow,$*,$(MODE_SDC_$(call case_mode,$*)))

$(VIEW_SDC_CHECK_DIR)/view_%.txt: flow/scripts/check_view_sdc.tcl
	$(call view_sdc_figures,view,$*,$(VIEW_DIR)/molonglo_$*.sdc)

VIEW_SDC_CHECK = $(PYTHON) flow/scripts/check_view_sdc.py --run '$(VIEW_RUN)' --flow-figures $(VIEW_SDC_CHECK_DIR)

# The figures are measured again on every check, since the database may have changed
view-sdc-check:
	rm -f $(VIEW_SDC_FIGURES) $(VIEW_SDC_CHECK_DIR)/view_sdc_check.rpt
	$(MAKE) --no-print-directory -j 4 $(VIEW_SDC_FIGURES)
	$(VIEW_SDC_CHECK) --cases $(VIEW_SDC_CHECK_CASES) --view-figures $(VIEW_SDC_CHECK_DIR) \
	  $(foreach case,$(VIEW_SDC_CASES),--sdc $(case)=$(VIEW_DIR)/molonglo_$(case).sdc) --report $(VIEW_SDC_CHECK_DIR)/view_sdc_check.rpt \
	  > /dev/null || true
	grep -E '^(PASS|FAIL|NOTE|VIEW SDC)' $(VIEW_SDC_CHECK_DIR)/view_sdc_check.rpt
	grep -q '^VIEW SDC CHECK PASS' $(VIEW_SDC_CHECK_DIR)/view_sdc_check.rpt

# bad inputs
# The check must fail a functional SDC with the setup budget of reg_wdata[20]
# 10 ps longer, and a shift SDC with a hold budget of 5 ps in place of 0 at
# scan_in[3], each for that port alone. Neither port is on a worst path. Only
# the spoiled views are read again, against the flow's figures of the last check.
VIEW_SDC_BAD_DIR := $(VIEW_SDC_CHECK_DIR)/bad
VIEW_SDC_LATE_PORT := reg_wdata[20]
VIEW_SDC_HOLD_PORT := scan_in[3]
VIEW_SDC_BAD_FIGURES := $(VIEW_SDC_CHECK_CORNERS:%=$(VIEW_SDC_BAD_DIR)/late/view_func_%.txt) \
  $(VIEW_SDC_CHECK_CORNERS:%=$(VIEW_SDC_BAD_DIR)/hold/view_shift_%.txt)

$(VIEW_SDC_BAD_DIR)/late/view_%.txt: flow/scripts/check_view_sdc.tcl
	$(call view_sdc_figures,view,$*,$(@D)/molonglo_$*.sdc)

$(VIEW_SDC_BAD_DIR)/hold/view_%.txt: flow/scripts/check_view_sdc.tcl
	$(call view_sdc_figures,view,$*,$(@D)/molonglo_$*.sdc)

# $(1) the report, $(2) the mode, $(3) the port, $(4) the first difference
# Besides the two lines of the fault, the report may hold only the failures
# of the last check of the views as written.
define view_sdc_fault
	test $$(grep '^FAIL port_delays_$(2)_' $(1) | grep -cF ' 2 differences, first $(3) $(4)') -eq $(words $(VIEW_SDC_CHECK_CORNERS))
	test $$(grep '^FAIL slack_$(2)_' $(1) | grep -cF ' at $(3) ') -eq $(words $(VIEW_SDC_CHECK_CORNERS))
	test -z "$$(grep '^FAIL' $(1) | cut -d: -f1 | grep -vE '^FAIL (port_delays|slack)_$(2)_(SS|TT|FF)$$' \
	  | grep -vxF -f <(grep '^FAIL' $(VIEW_SDC_CHECK_DIR)/view_sdc_check.rpt | cut -d: -f1))"
endef

view-sdc-check-bad:
	test -s $(VIEW_SDC_CHECK_DIR)/view_sdc_check.rpt || { echo "view-sdc-check-bad: run make view-sdc-check first"; exit 1; }
	rm -rf $(VIEW_SDC_BAD_DIR)
	mkdir -p $(VIEW_SDC_BAD_DIR)/late $(VIEW_SDC_BAD_DIR)/hold
	for corner in $(VIEW_SDC_CHECK_CORNERS); do \
	  $(PYTHON) flow/scripts/spoil_sdc.py --port '$(VIEW_SDC_LATE_PORT)' --side max --by 10 \
	    $(VIEW_DIR)/molonglo_func_$$corner.sdc $(VIEW_SDC_BAD_DIR)/late/molonglo_func_$$corner.sdc; \
	  $(PYTHON) flow/scripts/spoil_sdc.py --port '$(VIEW_SDC_HOLD_PORT)' --side min --by 5 \
	    $(VIEW_DIR)/molonglo_shift_$$corner.sdc $(VIEW_SDC_BAD_DIR)/hold/molonglo_shift_$$corner.sdc; \
	done
	$(MAKE) --no-print-directory -j 4 $(VIEW_SDC_BAD_FIGURES)
	if $(VIEW_SDC_CHECK) --cases $(VIEW_SDC_CHECK_CORNERS:%=func_%) --view-figures $(VIEW_SDC_BAD_DIR)/late \
	  $(foreach corner,$(VIEW_SDC_CHECK_CORNERS),--sdc func_$(corner)=$(VIEW_SDC_BAD_DIR)/late/molonglo_func_$(corner).sdc) --report $(VIEW_SDC_BAD_DIR)/late.rpt > /dev/null; then \
	  echo "view-sdc-check passed a late budget at $(VIEW_SDC_LATE_PORT)"; exit 1; fi
	$(call view_sdc_fault,$(VIEW_SDC_BAD_DIR)/late.rpt,func,$(VIEW_SDC_LATE_PORT),input max fall: 4510.0000)
	if $(VIEW_SDC_CHECK) --cases $(VIEW_SDC_CHECK_CORNERS:%=shift_%) --view-figures $(VIEW_SDC_BAD_DIR)/hold \
	  $(foreach corner,$(VIEW_SDC_CHECK_CORNERS),--sdc shift_$(corner)=$(VIEW_SDC_BAD_DIR)/hold/molonglo_shift_$(corner).sdc) --report $(VIEW_SDC_BAD_DIR)/hold.rpt > /dev/null; then \
	  echo "view-sdc-check passed a hold budget of 5 ps at $(VIEW_SDC_HOLD_PORT)"; exit 1; fi
	$(call view_sdc_fault,$(VIEW_SDC_BAD_DIR)/hold.rpt,shift,$(VIEW_SDC_HOLD_PORT),input min fall: 5.0000)
	@grep -h '^FAIL' $(VIEW_SDC_BAD_DIR)/late.rpt $(VIEW_SDC_BAD_DIR)/hold.rpt
	@echo "view-sdc-check rejected every bad input"
