# Bench mutants: each patch must make the bench run it names fail
#
# The bench is built with its internal checks (INTERNAL_CHECKS), which only
# this build has. The unpatched RTL must pass every run that a patch names and
# every run of design.json, so a broken bench cannot make every mutant fail and
# the internal checks are seen to hold in all runs. The C++ is compiled
# without optimisation, which builds the bench in about 35 s of one core,
# against about 2 minutes at -O1, and the runs still take seconds.

PACING_MK := $(lastword $(MAKEFILE_LIST))
PACING_DIR := build/pacing_mutants
PACING_JOBS ?= 5
PACING_PERIOD := 1.176
PACING_SECONDS := 120
PACING_PATCHES := $(sort $(wildcard tests/cases/mutants/*.patch))
PACING_NAMES := $(patsubst tests/cases/mutants/%.patch,%,$(PACING_PATCHES))
PACING_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PACING_KIT_RAM := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v
PACING_MODELS := tb/models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_L.v
PACING_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module molonglo_tb -o bench +define+INTERNAL_CHECKS \
  --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j 1 \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 -MAKEFLAGS OBJCACHE=

.PHONY: pacing-mutants pacing-verdicts

# the copies and benches are kept for a look after the run
.SECONDARY: $(foreach name,unpatched $(PACING_NAMES),$(PACING_DIR)/$(name)/rtl/.ready $(PACING_DIR)/$(name)/obj/bench)

pacing-mutants:
	rm -rf $(PACING_DIR)
	@test -n "$(PACING_NAMES)" || { echo "pacing-mutants: no patch in tests/cases/mutants"; exit 1; }
	status=0; \
	$(MAKE) --no-print-directory -k -j $(PACING_JOBS) -f $(PACING_MK) pacing-verdicts || status=1; \
	cat $(PACING_DIR)/*.verdict 2>/dev/null || true; \
	if [ $$status -ne 0 ]; then echo "pacing-mutants: a patch did not apply or a build failed"; exit 1; fi; \
	if grep -q -v -e '^caught ' -e '^passed ' $(PACING_DIR)/*.verdict; then \
	  echo "pacing-mutants: FAIL"; exit 1; fi; \
	echo "pacing-mutants: every mutant caught, and the unpatched RTL passes"

pacing-verdicts: $(PACING_DIR)/unpatched.verdict $(foreach name,$(PACING_NAMES),$(PACING_DIR)/$(name).verdict)

# run-time copy of the kit's SRAM model: without its specify block, and with a
# write that replaces the word rather than ORs into it
$(PACING_DIR)/models.v: $(PACING_KIT_RAM) $(PACING_MODELS)
	mkdir -p $(@D)
	sed -e '/specify/,/endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $(PACING_KIT_RAM) > $@.tmp
	grep -q 'mem\[addr_in\] <= wd_in;' $@.tmp
	cat $(PACING_MODELS) >> $@.tmp
	mv $@.tmp $@

$(PACING_DIR)/unpatched/rtl/.ready: $(PACING_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(PACING_RTL) $(@D)/
	touch $@

# patch reads the mutant from the copy's folder, so it gets the absolute path
$(PACING_DIR)/%/rtl/.ready: tests/cases/mutants/%.patch $(PACING_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(PACING_RTL) $(@D)/
	patch -s -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(PACING_DIR)/$* -i $(CURDIR)/$<
	touch $@

$(PACING_DIR)/%/obj/bench: $(PACING_DIR)/%/rtl/.ready $(PACING_DIR)/models.v tb/molonglo_tb.sv
	rm -rf $(PACING_DIR)/$*/obj
	MAKEFLAGS= MAKELEVEL= $(PACING_VERILATOR) --Mdir $(PACING_DIR)/$*/obj $(PACING_DIR)/models.v \
	  $(addprefix $(PACING_DIR)/$*/,$(PACING_RTL)) tb/molonglo_tb.sv > $(PACING_DIR)/$*/build.log 2>&1 \
	  || { tail -20 $(PACING_DIR)/$*/build.log; exit 1; }

# A run passes when it prints BENCH PASS and no BENCH FAIL, as in the sign-off.
# A mutant's run that fails, hangs or crashes has caught it.
$(PACING_DIR)/%.verdict: $(PACING_DIR)/%/obj/bench
	@run=$$(sed -n 's/^run: //p' tests/cases/mutants/$*.patch); \
	test -n "$$run" || { echo "failed $*: the patch names no run" > $@; exit 0; }; \
	timeout $(PACING_SECONDS) $< $$run +period_ns=$(PACING_PERIOD) > $(PACING_DIR)/$*/run.log 2>&1; \
	first=$$(grep -m 1 'BENCH FAIL' $(PACING_DIR)/$*/run.log); \
	if grep -q '^BENCH PASS' $(PACING_DIR)/$*/run.log && [ -z "$$first" ]; then \
	  echo "survived $* ($$run passes)" > $@; \
	else \
	  echo "caught $* by $$run: $${first:-no verdict, see $(PACING_DIR)/$*/run.log}" > $@; \
	fi

# one run a line, some with more than one plusarg
$(PACING_DIR)/unpatched/runs.txt: $(PACING_PATCHES) design.json
	mkdir -p $(@D)
	sed -n 's/^run: //p' $(PACING_PATCHES) > $@.tmp
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" >> $@.tmp
	sort -u -o $@ $@.tmp
	rm $@.tmp

$(PACING_DIR)/unpatched.verdict: $(PACING_DIR)/unpatched/obj/bench $(PACING_DIR)/unpatched/runs.txt
	@: > $@; \
	while read -r run; do \
	  log=$(PACING_DIR)/unpatched/run.$$(echo "$$run" | tr -d '+' | tr ' =' '._').log; \
	  timeout $(PACING_SECONDS) $< $$run +period_ns=$(PACING_PERIOD) < /dev/null > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "passed unpatched RTL, $$run" >> $@; \
	  else \
	    echo "failed unpatched RTL, $$run: $$(grep -m 1 'BENCH FAIL' $$log)" >> $@; \
	  fi; \
	done < $(PACING_DIR)/unpatched/runs.txt

# The bench with its internal checks on the RTL as it stands, one run (RUN).
# Sign-off plants the internal-check faults in a copy and runs this there.
INTERNAL_DIR := build/internal_bench
RUN ?= +test=pacing

.PHONY: internal-bench
internal-bench: $(PACING_DIR)/models.v
	rm -rf $(INTERNAL_DIR)
	mkdir -p $(INTERNAL_DIR)
	MAKEFLAGS= MAKELEVEL= $(PACING_VERILATOR) --Mdir $(INTERNAL_DIR)/obj $(PACING_DIR)/models.v \
	  $(PACING_RTL) tb/molonglo_tb.sv > $(INTERNAL_DIR)/build.log 2>&1 || { tail -20 $(INTERNAL_DIR)/build.log; exit 1; }
	timeout $(PACING_SECONDS) $(INTERNAL_DIR)/obj/bench $(RUN) +period_ns=$(PACING_PERIOD) \
	  < /dev/null > $(INTERNAL_DIR)/run.log 2>&1 || true
	if grep -m 1 'BENCH FAIL' $(INTERNAL_DIR)/run.log; then exit 1; fi
	grep '^BENCH PASS' $(INTERNAL_DIR)/run.log
