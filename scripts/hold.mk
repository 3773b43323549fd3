# ============================================================================
# hold.mk : ECO routing with every other net held
# ============================================================================

# The layouts before and after a routed ECO and the nets that it routed; by
# default those of the spare-cell stage
HOLD_DIR         ?= build/hold
HOLD_START_DEF   ?= $(ECO_DIR)/results/6_final.def
HOLD_AFTER_DEF   ?= $(SPARE_DIR)/results/8_1_spare_cells.def
HOLD_ROUTED_NETS ?= $(SPARE_DIR)/reports/8_1_spare_cells.nets.txt
HOLD_ROUNDS      ?= 30
HOLD_RELEASE_ARGS ?=
REROUTED_NETS    ?= scripts/rerouted_nets.py
HOLD_PYTHON      ?= $(or $(PYTHON_EXE),python3)

HOLD_STAGE_ENV   = HOLD_STAGE=8_1_hold_route REPORTS_DIR=$(HOLD_DIR)/reports

# ----------------------------------------------------------------------------
# Pre-route layout
# ----------------------------------------------------------------------------

$(HOLD_DIR)/preroute.def: $(HOLD_START_DEF) $(HOLD_AFTER_DEF) $(HOLD_ROUTED_NETS) scripts/def_preroute.py
	@mkdir -p $(HOLD_DIR)/reports $(HOLD_DIR)/logs
	python3 scripts/def_preroute.py --start $(HOLD_START_DEF) --after $(HOLD_AFTER_DEF) \
	  --routed $(HOLD_ROUTED_NETS) --out $@ --route-list $(HOLD_DIR)/route.txt

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Takes preroute.def and route.txt in HOLD_DIR, as the experiment above or
# a stage's session writes them. Each round holds all but the nets to route
# and those released so far. A route that stops on closed pins releases the
# held nets at them, which keep their wiring and which the router may move.
hold-wiring:
	@mkdir -p $(HOLD_DIR)/reports $(HOLD_DIR)/logs; : > $(HOLD_DIR)/release.txt; \
	for round in $$(seq 1 $(HOLD_ROUNDS)); do \
	  python3 scripts/def_hold_nets.py --def $(HOLD_DIR)/preroute.def --tech-lef $(TECH_LEF) \
	    --route $(HOLD_DIR)/route.txt --release $(HOLD_DIR)/release.txt --out $(HOLD_DIR)/held.def || exit 1; \
	  log=$(HOLD_DIR)/logs/8_1_hold_route.$$round.log; \
	  if HOLD_DEF=$(HOLD_DIR)/held.def HOLD_ROUTED_DEF=$(HOLD_DIR)/routed.def $(HOLD_STAGE_ENV) \
	     $(PNR_CMD) flow/hold_route.tcl > $$log 2>&1; then echo "hold: routed in round $$round"; break; fi; \
	  $(PNR_CLOSED_PINS) --log $$log --out $(HOLD_DIR)/closed.txt || { tail -20 $$log; exit 1; }; \
	  python3 scripts/def_hold_release.py --def $(HOLD_DIR)/preroute.def --tech-lef $(TECH_LEF) \
	    --route $(HOLD_DIR)/route.txt --pins $(HOLD_DIR)/reports/8_1_hold_route.pins.txt \
	    --closed $(HOLD_DIR)/closed.txt --release $(HOLD_DIR)/release.txt $(HOLD_RELEASE_ARGS) || exit 1; \
	  if [ $$round = $(HOLD_ROUNDS) ]; then echo "hold: pins still closed after $$round rounds"; exit 1; fi; \
	done
	python3 scripts/def_splice.py --def $(HOLD_DIR)/preroute.def --routed $(HOLD_DIR)/routed.def \
	  --route $(HOLD_DIR)/route.txt --release $(HOLD_DIR)/release.txt --tech-lef $(TECH_LEF) \
	  --out $(HOLD_DIR)/spliced.def --moved $(HOLD_DIR)/moved.txt --wiring $(HOLD_DIR)/wiring.txt

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

hold-route: $(HOLD_DIR)/preroute.def
	$(MAKE) --no-print-directory hold-wiring HOLD_DIR=$(HOLD_DIR)
	python3 $(REROUTED_NETS) --start $(HOLD_START_DEF) --def $(HOLD_DIR)/spliced.def --routed $(HOLD_ROUTED_NETS) \
	  --report $(HOLD_DIR)/reports/rerouted_nets.rpt
	HOLD_CHECK_DEF=$(HOLD_DIR)/spliced.def HOLD_STAGE=8_1_hold_spliced REPORTS_DIR=$(HOLD_DIR)/reports \
	  $(PNR_CMD) flow/hold_check.tcl 2>&1 | tee $(HOLD_DIR)/logs/8_1_hold_check.log

# Held wiring must read back exactly as the regular wiring that it replaces,
# and a copy whose segments lost their extensions must fail
HOLD_CASE = tests/cases/hold_nets

test-def-hold:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/def_hold_nets.py --def $(HOLD_CASE)/layout.def --tech-lef $(TECH_LEF) \
	  --route $(HOLD_CASE)/route.txt --out $(CHECKS_DIR)/hold_case.def
	$(HOLD_PYTHON) scripts/def_hold_check.py --reference $(HOLD_CASE)/layout.def --held $(CHECKS_DIR)/hold_case.def \
	  --lef $(TECH_LEF) --report $(CHECKS_DIR)/hold_case.rpt
	$(call expect_fail,def_hold_check,$(HOLD_PYTHON) scripts/def_hold_check.py --reference $(HOLD_CASE)/layout.def \
	  --held $(HOLD_CASE)/held_bad.def --lef $(TECH_LEF) --report $(CHECKS_DIR)/hold_bad.rpt)

.PHONY: hold-wiring hold-route test-def-hold
