# Molonglo-FPC unit testbenches on the ECO's patched copies

# STALLS count
# The ECO copy must print UNIT PASS at each clock pair, and each mutant of
# tests/cases/unit_mutants UNIT FAIL at each. A mutant is applied to a scratch
# copy of stall_counter.sv, and the other modules are the ECO's.
UNIT_STALLS_DIR := $(ECO_SHARED)/units/stalls
UNIT_STALLS_MUTANTS := $(sort $(wildcard tests/cases/unit_mutants/stalls_*.patch))
UNIT_STALLS_NAMES := $(patsubst tests/cases/unit_mutants/%.patch,%,$(UNIT_STALLS_MUTANTS))
UNIT_STALLS_FILES := $(addprefix $(ECO_SRC)/rtl/,sync_2ff.sv reset_sync.sv clock_gate.sv reg_block.sv) \
  $(ECO_SRC)/tb/models/ICGx1_ASAP7_75t_L.v tests/stalls_unit_tb.sv
# clk and clk_reg periods in ps: the 850 MHz grade, and the 1 GHz grade with
# clk_reg just slower than three clk periods
UNIT_STALLS_CLOCKS := 1176/9973 1000/3100
UNIT_SECONDS := 20

.PHONY: stalls-unit
stalls-unit: $(ECO_SRC)/.ready
	command -v iverilog > /dev/null && command -v vvp > /dev/null \
	  || { echo "stalls-unit: iverilog or vvp not found"; exit 1; }
	test -n "$(UNIT_STALLS_NAMES)" || { echo "stalls-unit: no mutant in tests/cases/unit_mutants"; exit 1; }
	rm -rf $(UNIT_STALLS_DIR)
	for copy in eco $(UNIT_STALLS_NAMES); do \
	  mkdir -p $(UNIT_STALLS_DIR)/$$copy/rtl; \
	  cp $(ECO_SRC)/rtl/stall_counter.sv $(UNIT_STALLS_DIR)/$$copy/rtl/; \
	  if [ $$copy != eco ]; then \
	    patch -s -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(UNIT_STALLS_DIR)/$$copy \
	      -i $(CURDIR)/tests/cases/unit_mutants/$$copy.patch || exit 1; \
	  fi; \
	  iverilog -g2012 -s stalls_unit_tb -o $(UNIT_STALLS_DIR)/$$copy/sim $(UNIT_STALLS_FILES) \
	    $(UNIT_STALLS_DIR)/$$copy/rtl/stall_counter.sv || exit 1; \
	done
	failed=0; \
	for copy in eco $(UNIT_STALLS_NAMES); do \
	  for clocks in $(UNIT_STALLS_CLOCKS); do \
	    clk=$${clocks%/*}; clk_reg=$${clocks#*/}; \
	    log=$(UNIT_STALLS_DIR)/$$copy/run.$$clk.$$clk_reg.log; \
	    status=0; \
	    timeout $(UNIT_SECONDS) vvp -n $(UNIT_STALLS_DIR)/$$copy/sim +clk_ps=$$clk +clk_reg_ps=$$clk_reg \
	      < /dev/null > $$log 2>&1 || status=$$?; \
	    first=$$(grep -m 1 '^UNIT FAIL' $$log || true); \
	    if [ $$status -eq 124 ]; then result="timed out after $(UNIT_SECONDS) s"; \
	    elif [ $$status -ne 0 ]; then result="vvp exit $$status"; \
	    elif grep -q '^UNIT PASS' $$log && [ -z "$$first" ]; then result=passed; \
	    elif [ -n "$$first" ] && ! grep -q '^UNIT PASS' $$log; then result=failed; \
	    else result="no verdict"; fi; \
	    name=$$copy; test $$copy = eco && name="ECO copy"; \
	    if [ $$copy = eco ] && [ "$$result" = passed ]; then \
	      echo "passed $$name, clk $$clk ps, clk_reg $$clk_reg ps"; \
	    elif [ $$copy != eco ] && [ "$$result" = failed ]; then \
	      echo "caught $$name, clk $$clk ps, clk_reg $$clk_reg ps: $$first"; \
	    else \
	      echo "WRONG $$name, clk $$clk ps, clk_reg $$clk_reg ps: $$result $$first (see $$log)"; failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "stalls-unit: FAIL"; exit 1; fi; \
	echo "stalls-unit: the ECO copy passes and every mutant is caught"
