# Molonglo-FPC scan shift simulation of the final netlist, in Icarus
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

SHIFT_NETLIST ?= $(FLOW_RESULTS)/final.v
SHIFT_CHAINS ?= $(FLOW_RESULTS)/scan_chains.json
SHIFT_TIMEOUT ?= 900
SHIFT_DIR ?= $(GRADE_BUILD)/shiftsim
SHIFT_BROKEN_CHAIN := 3
SHIFT_SHORT_CHAIN := 8
SHIFT_RECLOCKED_CHAIN := 5

.PHONY: shift-sim shift-sim-bad shift-sim-broken shift-sim-short shift-sim-reclocked

# cell models
# The standard cells are modelled from the kit's typical Liberty files. The
# kit's SRAM model is used as a run-time copy: Icarus rejects its specify
# block, and a write must replace the word rather than OR into it.
SHIFT_LIBERTY := $(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_*VT_TT_nldm_*.lib*))
SHIFT_MODELS := $(SHIFT_DIR)/asap7_cells.v $(SHIFT_DIR)/fakeram_256x128.v tb/models/fakeregfile_128x64.v

$(SHIFT_DIR)/asap7_cells.v: flow/scripts/liberty_models.py
	mkdir -p $(@D)
	$(PYTHON) flow/scripts/liberty_models.py $@.new $(SHIFT_LIBERTY)
	mv $@.new $@

$(SHIFT_DIR)/fakeram_256x128.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
	mkdir -p $(@D)
	sed -e '/specify/,/endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@

# chain table and compiled bench in folder $(1), for netlist $(2) and chains $(3)
define shift_build
	@test -f $(2) || { echo "shift-sim: no netlist $(2)"; exit 1; }
	$(PYTHON) flow/scripts/shift_chains.py $(3) $(1)/chains.txt
	iverilog -g2012 -s scan_shift_tb -o $(1)/sim.vvp tb/scan_shift_tb.sv $(SHIFT_MODELS) $(2) \
	  2>&1 | tee $(1)/compile.log
endef

shift-sim: $(SHIFT_MODELS)
	rm -rf $(SHIFT_DIR)/final
	mkdir -p $(SHIFT_DIR)/final
	$(call shift_build,$(SHIFT_DIR)/final,$(SHIFT_NETLIST),$(SHIFT_CHAINS))
	(time timeout $(SHIFT_TIMEOUT) vvp -n $(SHIFT_DIR)/final/sim.vvp +chains=$(SHIFT_DIR)/final/chains.txt) \
	  2>&1 | tee $(SHIFT_DIR)/final/run.log | grep -v '^$$'
	grep -q '^SHIFT PASS' $(SHIFT_DIR)/final/run.log

# bad inputs
# Each run must end in SHIFT FAIL with exactly the spoiled chain failing.
shift-sim-bad: shift-sim-broken shift-sim-short shift-sim-reclocked

# bench run in folder $(1) for target $(2), which must fail chain $(3) alone
define shift_expect_fail
	if (time timeout $(SHIFT_TIMEOUT) vvp -n $(1)/sim.vvp +chains=$(1)/chains.txt) \
	  > $(1)/run.log 2>&1; then \
	  echo "$(2): the bench passed the spoiled chain $(3)"; exit 1; fi
	grep -v '^$$' $(1)/run.log
	grep -q '^SHIFT FAIL' $(1)/run.log
	test "$$(awk '$$1 ~ /^[0-9]+$$/ && $$NF == "FAIL" {print $$1}' $(1)/run.log | xargs)" = "$(3)"
	@echo "$(2): the bench failed chain $(3) alone"
endef

# the middle flop of one chain bypassed in the netlist
shift-sim-broken: $(SHIFT_MODELS)
	rm -rf $(SHIFT_DIR)/broken
	mkdir -p $(SHIFT_DIR)/broken
	$(PYTHON) flow/scripts/break_chain.py netlist --chain $(SHIFT_BROKEN_CHAIN) \
	  $(SHIFT_NETLIST) $(SHIFT_CHAINS) $(SHIFT_DIR)/broken/final.v
	$(call shift_build,$(SHIFT_DIR)/broken,$(SHIFT_DIR)/broken/final.v,$(SHIFT_CHAINS))
	$(call shift_expect_fail,$(SHIFT_DIR)/broken,$@,$(SHIFT_BROKEN_CHAIN))

# one chain listed a cell short in the JSON
shift-sim-short: $(SHIFT_MODELS)
	rm -rf $(SHIFT_DIR)/short
	mkdir -p $(SHIFT_DIR)/short
	$(PYTHON) flow/scripts/break_chain.py length --chain $(SHIFT_SHORT_CHAIN) \
	  $(SHIFT_CHAINS) $(SHIFT_DIR)/short/scan_chains.json
	$(call shift_build,$(SHIFT_DIR)/short,$(SHIFT_NETLIST),$(SHIFT_DIR)/short/scan_chains.json)
	$(call shift_expect_fail,$(SHIFT_DIR)/short,$@,$(SHIFT_SHORT_CHAIN))

# the middle flop of one clk chain clocked from the clk_reg tree
shift-sim-reclocked: $(SHIFT_MODELS)
	rm -rf $(SHIFT_DIR)/reclocked
	mkdir -p $(SHIFT_DIR)/reclocked
	$(PYTHON) flow/scripts/break_chain.py clock --chain $(SHIFT_RECLOCKED_CHAIN) \
	  $(SHIFT_NETLIST) $(SHIFT_CHAINS) $(SHIFT_DIR)/reclocked/final.v
	$(call shift_build,$(SHIFT_DIR)/reclocked,$(SHIFT_DIR)/reclocked/final.v,$(SHIFT_CHAINS))
	$(call shift_expect_fail,$(SHIFT_DIR)/reclocked,$@,$(SHIFT_RECLOCKED_CHAIN))
