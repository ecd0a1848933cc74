# Molonglo-FPC speed grades
# Both grades are the same block in the same outline: one RTL, one synthesized
# netlist and one floorplan. Each has its own sign-off configuration, flow
# constraints, build folder and views folder. GRADE=850 is release 1.1's
# 850 MHz grade, the default; GRADE=1ghz is the 1 GHz grade.
GRADE ?= 850
ifeq ($(GRADE),850)
GRADE_BUILD := build
CONFIG := signoff/molonglo.toml
FUNC_SDC := flow/constraints/molonglo_func.sdc
SHIFT_SDC := flow/constraints/molonglo_shift.sdc
GRADE_SETTINGS :=
VIEWS_COMMITTED := views
else ifeq ($(GRADE),1ghz)
GRADE_BUILD := build/1ghz
CONFIG := signoff/molonglo_1ghz.toml
FUNC_SDC := flow/constraints/molonglo_1ghz_func.sdc
SHIFT_SDC := flow/constraints/molonglo_1ghz_shift.sdc
GRADE_SETTINGS := flow/grades/1ghz.tcl
VIEWS_COMMITTED := views/1ghz
else
$(error GRADE is 850 or 1ghz, not '$(GRADE)')
endif
FLOW_BUILD := $(GRADE_BUILD)/flow

# The one synthesis, in the 850 MHz grade's folder and with its constraints,
# so that the 1 GHz grade starts from a netlist of the same size in the frozen
# outline and gains its time after the floorplan
SYNTH_BUILD := build/flow
SYNTH_SDC := flow/constraints/molonglo_func.sdc

# own checks: port-register skew within 5% of the grade's clk period
ifeq ($(GRADE),850)
CHECK_SKEW_LIMIT := 60
else
CHECK_SKEW_LIMIT := 50
endif

# The run that wrote the committed views goes into their headers; the abstract,
# the same for both grades, names release 1.1's run
ifeq ($(GRADE),850)
VIEW_RUN ?= r18
else
VIEW_RUN ?= r22
endif
ABSTRACT_RUN := r18
