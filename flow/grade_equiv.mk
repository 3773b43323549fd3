# ============================================================================
# grade_equiv.mk : the grade's RTL proved equal to release 1.4's
# ============================================================================

ifndef ECO_SUBMAKE

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# The grade's sources against release 1.4's patched sources, both sides of
# the chip from reset with every pin free: each release 1.4 register of the
# changed units, each added register against its release 1.4 value, the pins
# and the pins of the boxed units and macros, in every solver step
GRADE_EQUIV_CONFIG = tests/formal/grade_equiv/grade_equiv.toml
GRADE_EQUIV_DIR    = $(GRADE_DIR)/equiv_rtl
GRADE_EQUIV        = python3 scripts/grade_equiv.py --config $(GRADE_EQUIV_CONFIG) --gold $(METAL_DESIGN)

grade-rtl-equiv: $(GRADE_DESIGN) $(METAL_DESIGN)
	@mkdir -p $(GRADE_DIR)/logs
	$(GRADE_EQUIV) --gate $(GRADE_DESIGN) --work $(GRADE_EQUIV_DIR) 2>&1 | tee $(GRADE_DIR)/logs/grade_rtl_equiv.log

# ----------------------------------------------------------------------------
# Fault test
# ----------------------------------------------------------------------------

# The grade's sources made with a copy of the timing patch whose read
# register enable has one term inverted, which the proof must refute
GRADE_TIMING_PATCH      = grade/clampa_150_timing.patch
GRADE_EQUIV_BAD_PATCH   = $(GRADE_DIR)/equiv_bad/clampa_150_timing.patch
GRADE_EQUIV_BAD_TERM    = s/^\(+  assign read_capture_update = (|read_capture) | \)slot_read_req /\1~slot_read_req /
GRADE_EQUIV_BAD_PATCHES = $(filter-out $(GRADE_TIMING_PATCH),$(GRADE_PATCHES)) $(GRADE_EQUIV_BAD_PATCH)
GRADE_EQUIV_BAD_SRC     = $(GRADE_DIR)/equiv_bad/src

test-grade-rtl-equiv: CHECKS_DIR = $(GRADE_DIR)/checks

test-grade-rtl-equiv: $(METAL_DESIGN)
	@mkdir -p $(dir $(GRADE_EQUIV_BAD_PATCH))
	sed '$(GRADE_EQUIV_BAD_TERM)' $(GRADE_TIMING_PATCH) > $(GRADE_EQUIV_BAD_PATCH)
	@test "$$(diff $(GRADE_TIMING_PATCH) $(GRADE_EQUIV_BAD_PATCH) | grep -c '^>')" = 1 || \
	  { echo "grade_rtl_equiv: the bad patch does not invert exactly one term"; exit 1; }
	python3 scripts/eco_sources.py --patches $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) \
	  $(GRADE_EQUIV_BAD_PATCHES) --out $(GRADE_EQUIV_BAD_SRC)
	$(call expect_fail,grade_rtl_equiv,$(GRADE_EQUIV) --gate $(GRADE_EQUIV_BAD_SRC)/design.json \
	  --work $(GRADE_DIR)/equiv_rtl_bad)

.PHONY: grade-rtl-equiv test-grade-rtl-equiv

endif
