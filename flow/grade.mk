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

# Release 1.3 (ECO=1): the STALLS ECO of the grade, made on the grade's
# routed release database in a build folder of its own, with its own sign-off
# configuration, SDCs (the released ones and the crossing's bound), repair
# settings and views. The release build of the grade stays where it is.
ECO ?= 0
ECO_SHARED := build/eco
RELEASE_BUILD := $(GRADE_BUILD)
RELEASE_RESULTS := $(FLOW_BUILD)/results
RELEASE_STAMPS := $(FLOW_BUILD)/stamps
RELEASE_FUNC_SDC := $(FUNC_SDC)
RELEASE_SHIFT_SDC := $(SHIFT_SDC)
ifeq ($(GRADE),850)
ECO_FUNC_BOUND := eco/constraints/stalls_func.sdc
else
ECO_FUNC_BOUND := eco/constraints/stalls_1ghz_func.sdc
endif
ECO_SHIFT_BOUND := eco/constraints/stalls_shift.sdc
ifeq ($(ECO),1)
GRADE_BUILD := $(ECO_SHARED)/$(GRADE)
FLOW_BUILD := $(GRADE_BUILD)/flow
CONFIG := $(CONFIG:.toml=_eco.toml)
FUNC_SDC := $(GRADE_BUILD)/constraints/func.sdc
SHIFT_SDC := $(GRADE_BUILD)/constraints/shift.sdc
GRADE_SETTINGS := eco/settings_$(GRADE).tcl
VIEWS_COMMITTED := $(if $(filter 850,$(GRADE)),views/eco,views/1ghz_eco)
else ifneq ($(ECO),0)
$(error ECO is 0 or 1, not '$(ECO)')
endif

# The run that wrote the committed views goes into their headers; the abstract,
# the same for both grades and both releases, names release 1.1's run
ifeq ($(ECO)-$(GRADE),0-850)
VIEW_RUN ?= r18
else ifeq ($(ECO)-$(GRADE),0-1ghz)
VIEW_RUN ?= r22
else ifeq ($(GRADE),850)
VIEW_RUN ?= r31
else
VIEW_RUN ?= r32
endif
ABSTRACT_RUN := r18
