# Molonglo-FPC back end: scan stitching, clock tree, routing, finishing and GDS
KLAYOUT ?= klayout

# A grade's ECO (ECO=1) has stages of its own after its release's final
# database (flow/eco.mk)
ifneq ($(ECO),1)
.PHONY: stitch cts route eco final gds picture

stitch: $(FLOW_RESULTS)/stitch.odb
cts: $(FLOW_RESULTS)/cts.odb
route: $(FLOW_RESULTS)/route.odb $(FLOW_REPORTS)/route.png
eco: $(FLOW_RESULTS)/eco.odb
final: $(FLOW_RESULTS)/final.odb
gds: $(FLOW_RESULTS)/final.gds
picture: $(FLOW_REPORTS)/final.png

# content stamps
$(FLOW_STAMPS)/stitch.sha256: $(FLOW_STAMPS)/place.sha256 FORCE
	$(call content_stamp,$< flow/scripts/scan_stitch.tcl $(STAGE_SCRIPTS) $(FUNC_SDC))

$(FLOW_STAMPS)/cts.sha256: $(FLOW_STAMPS)/stitch.sha256 FORCE
	$(call content_stamp,$< flow/scripts/cts.tcl flow/scripts/scan_order.tcl $(STAGE_SCRIPTS) $(FUNC_SDC))

$(FLOW_STAMPS)/route.sha256: $(FLOW_STAMPS)/cts.sha256 FORCE
	$(call content_stamp,$< flow/scripts/route.tcl $(STAGE_SCRIPTS) $(FUNC_SDC))

$(FLOW_STAMPS)/eco.sha256: $(FLOW_STAMPS)/route.sha256 FORCE
	$(call content_stamp,$< flow/scripts/eco.tcl $(STAGE_SCRIPTS) $(FUNC_SDC))

$(FLOW_STAMPS)/final.sha256: $(FLOW_STAMPS)/eco.sha256 FORCE
	$(call content_stamp,$< flow/scripts/finish.tcl $(STAGE_SCRIPTS) $(FUNC_SDC))

$(FLOW_STAMPS)/gds.sha256: $(FLOW_STAMPS)/final.sha256 FORCE
	$(call content_stamp,$< flow/scripts/stream_gds.py)

# stages, each from the previous database
$(FLOW_RESULTS)/stitch.odb: $(FLOW_STAMPS)/stitch.sha256 $(FLOW_RESULTS)/place.odb
	(time $(RUN_OPENROAD) flow/scripts/scan_stitch.tcl) 2>&1 | tee $(FLOW_LOGS)/stitch.log > /dev/null

# The clock-tree stage restitches the chains and writes their list again
$(FLOW_RESULTS)/scan_chains.json: $(FLOW_RESULTS)/cts.odb

$(FLOW_RESULTS)/cts.odb: $(FLOW_STAMPS)/cts.sha256 $(FLOW_RESULTS)/stitch.odb
	(time $(RUN_OPENROAD) flow/scripts/cts.tcl) 2>&1 | tee $(FLOW_LOGS)/cts.log > /dev/null

$(FLOW_RESULTS)/route.odb: $(FLOW_STAMPS)/route.sha256 $(FLOW_RESULTS)/cts.odb
	(time $(RUN_OPENROAD) flow/scripts/route.tcl) 2>&1 | tee $(FLOW_LOGS)/route.log > /dev/null

# A database without misses is copied with its input's date, so each round
# touches its result to stay newer than the stamp. The full detailed route of
# a round can take back a few ps of the hold that it repaired (run r17: one
# endpoint from +10.0 to +0.8 ps at FF), so a second round repairs what the
# first one left below the target.
$(FLOW_RESULTS)/eco_1.odb: $(FLOW_STAMPS)/eco.sha256 $(FLOW_RESULTS)/route.odb
	(time ECO_INPUT=route ECO_OUTPUT=eco_1 $(RUN_OPENROAD) flow/scripts/eco.tcl) 2>&1 | tee $(FLOW_LOGS)/eco_1.log > /dev/null
	touch $@

$(FLOW_RESULTS)/eco.odb: $(FLOW_STAMPS)/eco.sha256 $(FLOW_RESULTS)/eco_1.odb
	(time ECO_INPUT=eco_1 ECO_OUTPUT=eco $(RUN_OPENROAD) flow/scripts/eco.tcl) 2>&1 | tee $(FLOW_LOGS)/eco.log > /dev/null
	touch $@

$(FLOW_RESULTS)/final.odb: $(FLOW_STAMPS)/final.sha256 $(FLOW_RESULTS)/eco.odb
	(time $(RUN_OPENROAD) flow/scripts/finish.tcl) 2>&1 | tee $(FLOW_LOGS)/final.log > /dev/null

$(FLOW_RESULTS)/final.def $(FLOW_RESULTS)/final.v: $(FLOW_RESULTS)/final.odb

# The kit's lists come from the variables that ORFS resolved
$(FLOW_RESULTS)/final.gds: $(FLOW_STAMPS)/gds.sha256 $(FLOW_RESULTS)/final.odb
	(time ORFS_VARS=$(abspath $(ORFS_VARS)) FLOW_HOME=$(FLOW_HOME) $(KLAYOUT) -zz -r flow/scripts/stream_gds.py \
	  -rd def_file=$(abspath $(FLOW_RESULTS)/final.def) -rd out_file=$(abspath $@)) \
	  2>&1 | tee $(FLOW_LOGS)/gds.log > /dev/null

# picture of the routed layout
$(FLOW_REPORTS)/route.png: $(FLOW_RESULTS)/route.odb flow/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=route IMAGE=$(abspath $@) $(RUN_OPENROAD) flow/scripts/save_image.tcl \
	  2>&1 | tee $(FLOW_LOGS)/route_image.log > /dev/null

# picture of the final layout
$(FLOW_REPORTS)/final.png: $(FLOW_RESULTS)/final.odb flow/scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=final IMAGE=$(abspath $@) $(RUN_OPENROAD) flow/scripts/save_image.tcl \
	  2>&1 | tee $(FLOW_LOGS)/final_image.log > /dev/null

endif

# reports for the run records: cells by class at each stage, the clock
# arrival of gated and free registers with the worst paths of the final run,
# and where the placer put each unit
.PHONY: cell-counts clock-balance unit-spread
REPORT_RUN = ORFS_VARS=$(abspath $(ORFS_VARS)) FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) \
  FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) FLOW_SDC=$(abspath $(FUNC_SDC)) \
  $(OPENROAD) -exit -no_init -threads 4

cell-counts: $(FLOW_RESULTS)/final.odb
	for stage in place stitch cts route final; do \
	  echo "== $$stage"; \
	  COUNT_ODB=$(abspath $(FLOW_RESULTS)/$$stage.odb) $(OPENROAD) -exit -no_init flow/scripts/count_cells.tcl \
	    | sed -n '/^Class/,$$p'; \
	done | tee $(FLOW_REPORTS)/cell_counts.rpt
	test $$(grep -c '^standard cells' $(FLOW_REPORTS)/cell_counts.rpt) -eq 5

clock-balance: $(FLOW_RESULTS)/final.odb
	BALANCE_ODB=$(abspath $(FLOW_RESULTS)/final.odb) BALANCE_SPEF=$(abspath $(FLOW_RESULTS)/final.spef) \
	  $(REPORT_RUN) flow/scripts/clock_balance.tcl > $(FLOW_LOGS)/clock_balance.log 2>&1
	sed -n '/^Clock arrival/,$$p' $(FLOW_LOGS)/clock_balance.log | tee $(FLOW_REPORTS)/clock_balance.rpt
	grep -q '^Worst 200 endpoints, hold' $(FLOW_REPORTS)/clock_balance.rpt

unit-spread: $(FLOW_RESULTS)/place.odb
	SPREAD_ODB=$(abspath $<) $(OPENROAD) -exit -no_init flow/scripts/unit_spread.tcl \
	  | sed -n '/^Unit/,$$p' | tee $(FLOW_REPORTS)/unit_spread.rpt
	test $$(wc -l < $(FLOW_REPORTS)/unit_spread.rpt) -gt 10

# setup endpoints of one stage at the slow corner by unit and pipeline stage,
# below PROFILE_BOUND ps, with the worst path of each group; the final stage
# is read with its extracted parasitics
.PHONY: endpoint-profile
PROFILE_STAGE ?= place
PROFILE_BOUND ?= 0
endpoint-profile:
	test -f $(FLOW_RESULTS)/$(PROFILE_STAGE).odb
	FLOW_STAGE=$(PROFILE_STAGE) PROFILE_BOUND=$(PROFILE_BOUND) \
	  PROFILE_SPEF=$(if $(filter final,$(PROFILE_STAGE)),$(abspath $(FLOW_RESULTS)/final.spef)) \
	  $(REPORT_RUN) flow/scripts/endpoint_profile.tcl > $(FLOW_LOGS)/$(PROFILE_STAGE)_profile.log 2>&1
	sed -n '/^Endpoint profile/,$$p' $(FLOW_LOGS)/$(PROFILE_STAGE)_profile.log > $(FLOW_REPORTS)/$(PROFILE_STAGE)_profile.rpt
	grep -q '^End of endpoint profile' $(FLOW_REPORTS)/$(PROFILE_STAGE)_profile.rpt
	sed -n '/^Endpoint profile/,/^End of endpoint profile/p' $(FLOW_REPORTS)/$(PROFILE_STAGE)_profile.rpt
