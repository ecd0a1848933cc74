# Molonglo-FPC release 1.3: the STALLS ECO on a grade's routed release database
# The patched RTL and bench are copies in build/eco/src, synthesized once for
# both grades. Each grade's ECO (ECO=1) starts from that grade's final
# database, which make builds first with ECO=0, and ends in a final database,
# netlist, SPEF and GDS of its own in build/eco/GRADE.

ECO_SRC := $(ECO_SHARED)/src
ECO_STAMPS := $(ECO_SHARED)/stamps
ECO_SYNTH_BUILD := $(ECO_SHARED)/synth
ECO_SYNTH := $(ECO_SYNTH_BUILD)/1_synth.v
ECO_ORFS_WORK := $(ECO_SYNTH_BUILD)/orfs
ECO_RTL_PATCH := eco/stalls_rtl.patch eco/resets_rtl.patch
ECO_TB_PATCH := eco/stalls_tb.patch eco/resets_tb.patch
ECO_TB_FILES := $(sort $(wildcard tb/*.sv tb/*.mk tb/models/*.v))

ECO_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath eco/config.mk) \
  ECO_RTL=$(abspath $(ECO_SRC)/rtl) \
  WORK_HOME=$(abspath $(ECO_ORFS_WORK)) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: eco-sources eco-synth

# patched copies of rtl/ and tb/
$(ECO_STAMPS)/sources.sha256: FORCE
	$(call content_stamp,$(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(FLOW_RTL) $(ECO_TB_FILES),)

$(ECO_SRC)/.ready: $(ECO_STAMPS)/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_RTL_PATCH) $(ECO_TB_PATCH); do \
	  patch -s -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	touch $@

$(ECO_SRC)/rtl/%.sv $(ECO_SRC)/tb/%.sv $(ECO_SRC)/tb/models/%.v: $(ECO_SRC)/.ready ;

eco-sources: $(ECO_SRC)/.ready

# synthesis of the patched RTL with the released settings
$(ECO_STAMPS)/synth.sha256: $(SYNTH_STAMPS)/settings.sha256 FORCE
	$(call content_stamp,$< $(ECO_RTL_PATCH) $(FLOW_RTL) eco/config.mk $(SYNTH_SDC),)

# The copies are order-only: the synthesis stamp holds the RTL patch, so a
# change of the bench patch alone does not synthesize again.
$(ECO_SYNTH): $(ECO_STAMPS)/synth.sha256 $(ORFS_VARS) | $(ECO_SRC)/.ready
	mkdir -p $(ECO_SYNTH_BUILD)
	$(ECO_ORFS_MAKE) clean_synth > /dev/null
	$(ECO_ORFS_MAKE) synth 2>&1 | tee $(ECO_SYNTH_BUILD)/synth.log > /dev/null
	cp $(ECO_ORFS_WORK)/reports/asap7/molonglo/base/synth_stat.txt $(ECO_SYNTH_BUILD)/synth_stat.txt
	cp $(ECO_ORFS_WORK)/results/asap7/molonglo/base/1_2_yosys.v $@

eco-synth: $(ECO_SYNTH)

ifeq ($(ECO),1)
.PHONY: eco-patch eco-clock eco-route eco-repair final gds picture eco-report

eco-patch: $(FLOW_RESULTS)/eco_patch.odb
eco-clock: $(FLOW_RESULTS)/eco_clock.odb
eco-route: $(FLOW_RESULTS)/eco_route.odb
eco-repair: $(FLOW_RESULTS)/eco.odb
final: $(FLOW_RESULTS)/final.odb
gds: $(FLOW_RESULTS)/final.gds
picture: $(FLOW_REPORTS)/final.png

# the released SDC of the grade and mode, then the crossing's bound
$(FUNC_SDC): $(RELEASE_FUNC_SDC) $(ECO_FUNC_BOUND)
	mkdir -p $(@D)
	cat $^ > $@

$(SHIFT_SDC): $(RELEASE_SHIFT_SDC) $(ECO_SHIFT_BOUND)
	mkdir -p $(@D)
	cat $^ > $@

# the view SDCs read both modes' ECO SDCs
views view-sdc: $(FUNC_SDC) $(SHIFT_SDC)

# content stamps, the first one on the release's GDS stamp
$(FLOW_STAMPS)/eco_patch.sha256: $(ECO_STAMPS)/synth.sha256 $(FUNC_SDC) FORCE
	@test -f $(RELEASE_STAMPS)/gds.sha256 || { echo "no release build of the $(GRADE) grade: run make GRADE=$(GRADE) gds first"; exit 1; }
	$(call content_stamp,$< $(RELEASE_STAMPS)/gds.sha256 flow/scripts/eco_patch.tcl flow/scripts/eco_cones.py \
	  $(STAGE_SCRIPTS) $(FUNC_SDC),)

$(FLOW_STAMPS)/eco_clock.sha256: $(FLOW_STAMPS)/eco_patch.sha256 FORCE
	$(call content_stamp,$< flow/scripts/eco_clock.tcl $(STAGE_SCRIPTS) $(FUNC_SDC),)

$(FLOW_STAMPS)/eco_route.sha256: $(FLOW_STAMPS)/eco_clock.sha256 FORCE
	$(call content_stamp,$< flow/scripts/eco_reroute.tcl $(STAGE_SCRIPTS) $(FUNC_SDC),)

$(FLOW_STAMPS)/eco_repair.sha256: $(FLOW_STAMPS)/eco_route.sha256 FORCE
	$(call content_stamp,$< flow/scripts/eco_repair.tcl $(STAGE_SCRIPTS) $(FUNC_SDC),)

$(FLOW_STAMPS)/final.sha256: $(FLOW_STAMPS)/$(if $(filter 1ghz,$(GRADE)),eco_skew,eco_repair).sha256 FORCE
	$(call content_stamp,$< flow/scripts/finish.tcl $(STAGE_SCRIPTS) $(FUNC_SDC),)

$(FLOW_STAMPS)/gds.sha256: $(FLOW_STAMPS)/final.sha256 FORCE
	$(call content_stamp,$< flow/scripts/stream_gds.py)

# the patch: cones of the new and changed registers, sweep, placement, scan
$(FLOW_RESULTS)/eco_patch.odb: $(FLOW_STAMPS)/eco_patch.sha256 $(ECO_SYNTH)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	(time ECO_START=$(abspath $(RELEASE_RESULTS)/final.odb) ECO_START_CHAINS=$(abspath $(RELEASE_RESULTS)/scan_chains.json) \
	  ECO_SYNTH=$(abspath $(ECO_SYNTH)) ECO_RELEASE_SYNTH=$(abspath $(SYNTH_RESULTS)/1_synth.v) \
	  $(RUN_OPENROAD) flow/scripts/eco_patch.tcl) 2>&1 | tee $(FLOW_LOGS)/eco_patch.log > /dev/null

$(FLOW_RESULTS)/scan_chains.json $(FLOW_RESULTS)/eco_changed.txt: $(FLOW_RESULTS)/eco_patch.odb

# new clock sinks onto the trees
$(FLOW_RESULTS)/eco_clock.odb: $(FLOW_STAMPS)/eco_clock.sha256 $(FLOW_RESULTS)/eco_patch.odb
	(time $(RUN_OPENROAD) flow/scripts/eco_clock.tcl) 2>&1 | tee $(FLOW_LOGS)/eco_clock.log > /dev/null

# Routing
# The first attempt routes the changed nets alone with every other wire held
# (make ECO=1 eco-route-held, recorded in runs/). On the 850 MHz grade it did
# not finish clean in 40 minutes, so the stage routes the whole block again,
# and the repair stage below repairs every net.
$(FLOW_RESULTS)/eco_route.odb: $(FLOW_STAMPS)/eco_route.sha256 $(FLOW_RESULTS)/eco_clock.odb
	(time $(RUN_OPENROAD) flow/scripts/eco_reroute.tcl) 2>&1 | tee $(FLOW_LOGS)/eco_reroute.log > /dev/null

# The held-wire attempt, which fails unless every changed net routes clean
# with every other wire exactly as before. It is stopped after
# ECO_HELD_MINUTES.
ECO_HELD_MINUTES ?= 40
.PHONY: eco-route-held
eco-route-held: $(FLOW_RESULTS)/eco_clock.odb
	rm -rf $(FLOW_RESULTS)/eco_held.odb $(FLOW_RESULTS)/eco_held_held
	status=0; \
	(time timeout $(ECO_HELD_MINUTES)m env ECO_INPUT=eco_clock ECO_OUTPUT=eco_held \
	  ECO_CHANGED=$(abspath $(FLOW_RESULTS)/eco_changed.txt) NUM_CORES=$(NUM_CORES) \
	  $(RUN_OPENROAD) flow/scripts/eco_route_held.tcl) > $(FLOW_LOGS)/eco_route_held.log 2>&1 || status=$$?; \
	{ if [ $$status -eq 0 ]; then echo "held-wire route: clean"; \
	  elif [ $$status -eq 124 ]; then echo "held-wire route: stopped after $(ECO_HELD_MINUTES) minutes"; \
	  else echo "held-wire route: not clean (exit $$status)"; fi; \
	  grep -E 'ECO held route|DRT-0199|Number of violations|^real' $(FLOW_LOGS)/eco_route_held.log | tail -15; } \
	  | tee $(FLOW_REPORTS)/eco_route_held.rpt; \
	test $$status -eq 0

# Repair of every net against the grade's targets on extracted parasitics,
# in two rounds as in the release's own ECO stage
$(FLOW_RESULTS)/eco_1.odb: $(FLOW_STAMPS)/eco_repair.sha256 $(FLOW_RESULTS)/eco_route.odb
	(time ECO_INPUT=eco_route ECO_OUTPUT=eco_1 ECO_START_DEF=$(abspath $(RELEASE_RESULTS)/final.def) $(RUN_OPENROAD) flow/scripts/eco_repair.tcl) \
	  2>&1 | tee $(FLOW_LOGS)/eco_1.log > /dev/null
	touch $@

ifeq ($(GRADE),1ghz)
# The gates of in_ready and out_valid made the clk reset synchronizer's second
# stage an east port register, whose clock arrives 30 ps ahead of the other
# east registers' at SS (52.3 ps of skew against 50 in run r32's first build).
# A buffer of its own ahead of its clock pin takes about 22 ps of that back.
# Sign-off also read setup 3.5 ps below the round's own extraction (+18.9
# against +22.4 ps, out_ready into an output FIFO entry's clock gate). So the
# second round writes eco_2 here, the delay stage adds the buffer and
# repairs to a 30 ps setup margin (eco_3), and a last round repairs only what
# then misses its targets (eco).
ECO_CLOCK_DELAYS := u_reset_sync.stage2$$_DFF_P_/CLK BUFx2_ASAP7_75t_L
ECO_DELAY_SETTINGS := eco/settings_1ghz_delay.tcl

$(FLOW_STAMPS)/eco_skew.sha256: $(FLOW_STAMPS)/eco_repair.sha256 FORCE
	$(call content_stamp,$< flow/scripts/eco_skew.tcl flow/scripts/eco_repair.tcl $(ECO_DELAY_SETTINGS) $(STAGE_SCRIPTS) $(FUNC_SDC),$(ECO_CLOCK_DELAYS))

$(FLOW_RESULTS)/eco_2.odb: $(FLOW_STAMPS)/eco_repair.sha256 $(FLOW_RESULTS)/eco_1.odb
	(time ECO_INPUT=eco_1 ECO_OUTPUT=eco_2 ECO_START_DEF=$(abspath $(RELEASE_RESULTS)/final.def) $(RUN_OPENROAD) flow/scripts/eco_repair.tcl) \
	  2>&1 | tee $(FLOW_LOGS)/eco_2.log > /dev/null
	touch $@

$(FLOW_RESULTS)/eco.odb: $(FLOW_STAMPS)/eco_skew.sha256 $(FLOW_RESULTS)/eco_2.odb
	(time ECO_INPUT=eco_2 ECO_OUTPUT=eco_3 ECO_CLOCK_DELAYS='$(ECO_CLOCK_DELAYS)' ECO_START_DEF=$(abspath $(RELEASE_RESULTS)/final.def) \
	  $(STAGE_ENV) GRADE_SETTINGS=$(abspath $(ECO_DELAY_SETTINGS)) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	  flow/scripts/eco_skew.tcl) 2>&1 | tee $(FLOW_LOGS)/eco_3.log > /dev/null
	(time ECO_INPUT=eco_3 ECO_OUTPUT=eco ECO_START_DEF=$(abspath $(RELEASE_RESULTS)/final.def) \
	  $(STAGE_ENV) GRADE_SETTINGS=$(abspath $(ECO_DELAY_SETTINGS)) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	  flow/scripts/eco_repair.tcl) 2>&1 | tee $(FLOW_LOGS)/eco.log > /dev/null
	touch $@
else
$(FLOW_RESULTS)/eco.odb: $(FLOW_STAMPS)/eco_repair.sha256 $(FLOW_RESULTS)/eco_1.odb
	(time ECO_INPUT=eco_1 ECO_OUTPUT=eco ECO_START_DEF=$(abspath $(RELEASE_RESULTS)/final.def) $(RUN_OPENROAD) flow/scripts/eco_repair.tcl) \
	  2>&1 | tee $(FLOW_LOGS)/eco.log > /dev/null
	touch $@
endif

$(FLOW_RESULTS)/final.odb: $(FLOW_STAMPS)/final.sha256 $(FLOW_RESULTS)/eco.odb
	(time $(RUN_OPENROAD) flow/scripts/finish.tcl) 2>&1 | tee $(FLOW_LOGS)/final.log > /dev/null

$(FLOW_RESULTS)/final.def $(FLOW_RESULTS)/final.v $(FLOW_RESULTS)/final.spef: $(FLOW_RESULTS)/final.odb

$(FLOW_RESULTS)/final.gds: $(FLOW_STAMPS)/gds.sha256 $(FLOW_RESULTS)/final.odb
	(time ORFS_VARS=$(abspath $(ORFS_VARS)) FLOW_HOME=$(FLOW_HOME) $(KLAYOUT) -zz -r flow/scripts/stream_gds.py \
	  -rd def_file=$(abspath $(FLOW_RESULTS)/final.def) -rd out_file=$(abspath $@)) \
	  2>&1 | tee $(FLOW_LOGS)/gds.log > /dev/null

$(FLOW_REPORTS)/final.png: $(FLOW_RESULTS)/final.odb flow/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=final IMAGE=$(abspath $@) $(RUN_OPENROAD) flow/scripts/save_image.tcl \
	  2>&1 | tee $(FLOW_LOGS)/final_image.log > /dev/null

# what the ECO changed, from its stage reports
eco-report: $(FLOW_RESULTS)/final.odb
	cat $(FLOW_REPORTS)/eco_patch.rpt $(FLOW_REPORTS)/eco_clock.rpt
endif

# The released bench, tb/ as it is, on the patched RTL: every run of the
# release's design file must still pass
ECO_RELEASED_DIR := $(ECO_SHARED)/released_bench
ECO_PATCHED_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design_eco.json'))['files']))")

.PHONY: eco-released-bench
eco-released-bench: $(ECO_SRC)/.ready $(PACING_DIR)/models.v
	rm -rf $(ECO_RELEASED_DIR)
	mkdir -p $(ECO_RELEASED_DIR)
	MAKEFLAGS= MAKELEVEL= $(PACING_VERILATOR) --Mdir $(ECO_RELEASED_DIR)/obj $(PACING_DIR)/models.v \
	  $(ECO_PATCHED_RTL) tb/molonglo_tb.sv > $(ECO_RELEASED_DIR)/build.log 2>&1 \
	  || { tail -20 $(ECO_RELEASED_DIR)/build.log; exit 1; }
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(ECO_RELEASED_DIR)/runs.txt
	failed=0; \
	while read -r run; do \
	  log=$(ECO_RELEASED_DIR)/run.$$(echo "$$run" | tr -d '+' | tr ' =' '._').log; \
	  timeout $(PACING_SECONDS) $(ECO_RELEASED_DIR)/obj/bench $$run +period_ns=$(PACING_PERIOD) < /dev/null > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "passed on the patched RTL: $$run"; \
	  else \
	    echo "failed on the patched RTL: $$run: $$(grep -m 1 'BENCH FAIL' $$log)"; failed=1; \
	  fi; \
	done < $(ECO_RELEASED_DIR)/runs.txt; \
	test $$failed -eq 0

# The reset repairs' cases against the RTL before the repair (the STALLS patch
# alone), where each must fail, and against the ECO's copy in the bench's
# internal build, where each must pass. lost_sample forces the reset
# synchronizers, so only the internal build runs it, and power_up also runs
# with every flop powered up at 1, since the two-state bench otherwise powers
# CTRL up with ENABLE 0. The four-state check must fail the release-order run
# with rst_n released first.
ECO_BEFORE_DIR := $(ECO_SHARED)/before
ECO_REPAIR_CASES := +case=power_up%+verilator+rand+reset+1 +case=held_write +case=lost_sample_clk \
  +case=lost_sample_reg +case=overlap +case=enable_fall
ECO_REPAIR_AFTER := +case=power_up%+verilator+rand+reset+2 $(ECO_REPAIR_CASES) +seed=3
ECO_PATCHED_NAMES := $(notdir $(ECO_PATCHED_RTL))

.PHONY: eco-repairs-check
eco-repairs-check: $(ECO_SRC)/.ready $(PACING_DIR)/models.v
	rm -rf $(ECO_BEFORE_DIR)
	mkdir -p $(ECO_BEFORE_DIR)/before $(ECO_BEFORE_DIR)/after
	cp rtl/*.sv $(ECO_BEFORE_DIR)/before/
	patch -s -p2 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_BEFORE_DIR)/before -i $(CURDIR)/eco/stalls_rtl.patch
	cp $(ECO_SRC)/rtl/*.sv $(ECO_BEFORE_DIR)/after/
	for side in before after; do \
	  files=$$(for name in $(ECO_PATCHED_NAMES); do test -f $(ECO_BEFORE_DIR)/$$side/$$name && echo $(ECO_BEFORE_DIR)/$$side/$$name; done); \
	  MAKEFLAGS= MAKELEVEL= $(PACING_VERILATOR) --Mdir $(ECO_BEFORE_DIR)/$$side/obj $(PACING_DIR)/models.v $$files \
	    $(ECO_SRC)/tb/molonglo_tb.sv > $(ECO_BEFORE_DIR)/$$side/build.log 2>&1 || { tail -20 $(ECO_BEFORE_DIR)/$$side/build.log; exit 1; }; \
	  iverilog -g2012 -s reset_xcheck -o $(ECO_BEFORE_DIR)/$$side/xcheck $$files $(PACING_DIR)/models.v \
	    $(ECO_SRC)/tb/reset_xcheck.sv || exit 1; \
	done
	failed=0; \
	for side in before after; do \
	  cases="$(ECO_REPAIR_CASES)"; test $$side = after && cases="$(ECO_REPAIR_AFTER)"; \
	  for run in $$cases; do \
	    args=$$(echo "+test=reset_repairs $$run" | tr '%' ' '); \
	    log=$(ECO_BEFORE_DIR)/$$side/run.$$(echo "$$run" | tr -d '+' | tr '=%' '._').log; \
	    timeout $(PACING_SECONDS) $(ECO_BEFORE_DIR)/$$side/obj/bench $$args +period_ns=$(PACING_PERIOD) < /dev/null > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=passed; else verdict=failed; fi; \
	    echo "$$verdict $$side the repair: $$args: $$(grep -m 1 'BENCH FAIL' $$log)"; \
	    if { test $$side = before && test $$verdict = passed; } || { test $$side = after && test $$verdict = failed; }; then failed=1; fi; \
	  done; \
	  vvp -n $(ECO_BEFORE_DIR)/$$side/xcheck > $(ECO_BEFORE_DIR)/$$side/xcheck.log 2>&1 || true; \
	  echo "four-state check $$side the repair: $$(grep -m 1 -E '^XCHECK (PASS|FAIL [0-9]+)' $(ECO_BEFORE_DIR)/$$side/xcheck.log)"; \
	  if test $$side = before; then \
	    grep -q '^XCHECK FAIL rst_n released first' $(ECO_BEFORE_DIR)/$$side/xcheck.log && ! grep -q '^XCHECK PASS' $(ECO_BEFORE_DIR)/$$side/xcheck.log || failed=1; \
	  else \
	    grep -q '^XCHECK PASS' $(ECO_BEFORE_DIR)/$$side/xcheck.log || failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "eco-repairs-check: every case fails before the repair and passes after it"
