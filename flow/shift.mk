# Molonglo-FPC scan shift simulation of the final netlist, in Icarus
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

SHIFT_NETLIST ?= build/flow/results/final.v
SHIFT_CHAINS ?= build/flow/results/scan_chains.json
SHIFT_TIMEOUT ?= 900
SHIFT_DIR := build/shiftsim
SHIFT_BROKEN_CHAIN := 3
SHIFT_SHORT_CHAIN := 8

.PHONY: shift-sim shift-sim-bad shift-sim-broken shift-sim-short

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
shift-sim-bad: shift-sim-broken shift-sim-short

# the middle flop of one chain bypassed in the netlist
shift-sim-broken: $(SHIFT_MODELS)
	rm -rf $(SHIFT_DIR)/broken
	mkdir -p $(SHIFT_DIR)/broken
	$(PYTHON) flow/scripts/break_chain.py netlist --chain $(SHIFT_BROKEN_CHAIN) \
	  $(SHIFT_NETLIST) $(SHIFT_CHAINS) $(SHIFT_DIR)/broken/final.v
	$(call shift_build,$(SHIFT_DIR)/broken,$(SHIFT_DIR)/broken/final.v,$(SHIFT_CHAINS))
	if (time timeout $(SHIFT_TIMEOUT) vvp -n $(SHIFT_DIR)/broken/sim.vvp +chains=$(SHIFT_DIR)/broken/chains.txt) \
	  > $(SHIFT_DIR)/broken/run.log 2>&1; then \
	  echo "shift-sim-broken: the bench passed a broken chain $(SHIFT_BROKEN_CHAIN)"; exit 1; fi
	grep -v '^$$' $(SHIFT_DIR)/broken/run.log
	grep -q '^SHIFT FAIL' $(SHIFT_DIR)/broken/run.log
	test "$$(awk '$$1 ~ /^[0-9]+$$/ && $$NF == "FAIL" {print $$1}' $(SHIFT_DIR)/broken/run.log | xargs)" \
	  = "$(SHIFT_BROKEN_CHAIN)"
	@echo "shift-sim-broken: the bench failed chain $(SHIFT_BROKEN_CHAIN) alone"

# one chain listed a cell short in the JSON
shift-sim-short: $(SHIFT_MODELS)
	rm -rf $(SHIFT_DIR)/short
	mkdir -p $(SHIFT_DIR)/short
	$(PYTHON) flow/scripts/break_chain.py length --chain $(SHIFT_SHORT_CHAIN) \
	  $(SHIFT_CHAINS) $(SHIFT_DIR)/short/scan_chains.json
	$(call shift_build,$(SHIFT_DIR)/short,$(SHIFT_NETLIST),$(SHIFT_DIR)/short/scan_chains.json)
	if (time timeout $(SHIFT_TIMEOUT) vvp -n $(SHIFT_DIR)/short/sim.vvp +chains=$(SHIFT_DIR)/short/chains.txt) \
	  > $(SHIFT_DIR)/short/run.log 2>&1; then \
	  echo "shift-sim-short: the bench passed chain $(SHIFT_SHORT_CHAIN) a cell short"; exit 1; fi
	grep -v '^$$' $(SHIFT_DIR)/short/run.log
	grep -q '^SHIFT FAIL' $(SHIFT_DIR)/short/run.log
	test "$$(awk '$$1 ~ /^[0-9]+$$/ && $$NF == "FAIL" {print $$1}' $(SHIFT_DIR)/short/run.log | xargs)" \
	  = "$(SHIFT_SHORT_CHAIN)"
	@echo "shift-sim-short: the bench failed chain $(SHIFT_SHORT_CHAIN) alone"
