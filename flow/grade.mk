# ============================================================================
# grade.mk : the 150 MHz grade, laid out anew from release 1.4's function
# ============================================================================

ifndef ECO_SUBMAKE

GRADE_NAME      = $(DESIGN_NAME)_150
GRADE_DIR       = build/$(GRADE_NAME)
GRADE_FUNC_SDC  = constraints/clampa_150_func.sdc
GRADE_PERIOD    = 6.667

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Release 1.4's sources as make builds them, with the grade's constraints,
# bench period and timing changes applied last
GRADE_SRC       = $(GRADE_DIR)/src
GRADE_PATCHES   = $(sort $(wildcard grade/*.patch))
GRADE_DESIGN    = $(GRADE_SRC)/design.json
GRADE_RTL_FILES = $(addprefix $(GRADE_SRC)/,$(RTL_FILES))

$(GRADE_DESIGN): $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) design.json $(RTL_FILES) \
                 scripts/eco_sources.py
	python3 scripts/eco_sources.py --patches $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) \
	  --out $(GRADE_SRC)

grade-sources: $(GRADE_DESIGN)

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

# The release 1.1 flow in a folder of its own, at the grade's period, with
# its threads pinned so that a rebuild repeats its layout
GRADE_THREADS  ?= 7

# Global routing of the grade overflowed 262 gcell edges by a track with
# release 1.1's adjustments, 260 of them vertical Metal2 edges over the gaps
# of macro row 2 (runs 042). Metal2 keeps all its tracks there, as Metal4
# does, and Metal3 keeps four fifths, which leaves no overflow.
GRADE_GRT_ADJUSTMENTS = Metal2 0.0 Metal3 0.2 Metal4 0.0 Metal5 0.15

# The repairs after the tree keep a quarter of each capacitance limit in
# hand instead of 15%, because sign-off's extraction reads routed loads
# above the router's. With 15% it read one repair buffer's load at 309 fF
# against its limit of 300 fF (runs 042).
GRADE_CAP_MARGIN      = 25

# These settings serve every layout with spare clusters, the 133 MHz part's
# as well (flow/part133.mk)
CLUSTER_LAYOUT_SETTINGS = GRT_LAYER_ADJUSTMENTS="$(GRADE_GRT_ADJUSTMENTS)" CAP_MARGIN=$(GRADE_CAP_MARGIN)
GRADE_MAKE      = $(MAKE) --no-print-directory ECO_SUBMAKE=1 BUILD_DIR=$(GRADE_DIR) RTL_FILES="$(GRADE_RTL_FILES)" \
                  SDC_FILES=$(GRADE_FUNC_SDC) CORE_CLOCK_PERIOD=$(GRADE_PERIOD) THREADS=$(GRADE_THREADS) \
                  $(CLUSTER_LAYOUT_SETTINGS)

# The checks and sign-off of the grade's own results. The bench runs at
# 6.666 ns, because 6.667 ns halves to 3.3335 ns, which the simulator's 1 ps
# grid rounds, so that the bench's clock ran at 6.668 ns and its own edge
# arithmetic drifted 1 ps a cycle.
GRADE_SIGNOFF_CONFIG = signoff/clampa_150.toml
GRADE_SIGNOFF_OUT   ?= build/signoff-150
GRADE_BENCH_PERIOD   = 6.666
GRADE_CHECK_MAKE     = $(GRADE_MAKE) SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) \
                       BENCH_PERIOD=$(GRADE_BENCH_PERIOD) PICTURE_NAME=$(GRADE_NAME) \
                       CHECKS_DIR=$(GRADE_DIR)/checks CI_OUT=$(CI_OUT)/grade \
                       EQUIV_SPARES=$(abspath $(GRADE_DIR)/results/3_1_spare_plan.txt)

grade-%: $(GRADE_DESIGN)
	$(GRADE_CHECK_MAKE) $*

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The checks of the grade's own layout that its sign-off runs beside the
# project's checks of its final layout
GRADE_CHECKS = grade-rtl-equiv test-grade-rtl-equiv grade-spare-check test-grade-spare-check grade-spare-map \
               grade-layer-digest test-grade-layer-digest

# The grade's function checks, its flow through global placement with the
# checks that CI holds there, its early sign-off and the netlist proof
GRADE_CI_CHECKS = ci-function check-reports check-floorplan equiv ci-early

# Sign-off, quick sign-off and CI of a product laid out with spare clusters,
# for the grade here and for the 133 MHz part (flow/part133.mk). Arguments:
# the prefix of its variables, the suffix of its sign-off targets, the
# prefix of its make targets and its CI target. signoff-N builds the product
# from an empty build folder, its layout and views, its own checks, its
# whole sign-off and the project's checks on its final layout.
# signoff-N-quick judges slack, clocks and electrical rules of its final
# layout between runs.
define cluster_product
signoff-$(2):
	rm -rf $$($(1)_DIR)
	$$(MAKE) --no-print-directory $(3)-sources
	$$($(1)_MAKE) gds handoff
	@failed=""; \
	  for step in $$($(1)_CHECKS); do $$(MAKE) --no-print-directory $$$$step $(1)_SPARE_DEF=$$($(1)_DIR)/results/6_final.def \
	    || failed="$$$$failed $$$$step"; done; \
	  signoff run $$($(1)_SIGNOFF_CONFIG) -j $$($(1)_THREADS) --out $$($(1)_SIGNOFF_OUT) $$(SIGNOFF_RECORD) \
	    $$(SIGNOFF_RELEASE) || failed="$$$$failed signoff"; \
	  for step in $$(SIGNOFF_AFTER); do $$($(1)_CHECK_MAKE) $$$$step || failed="$$$$failed $$$$step"; done; \
	  if [ -n "$$$$failed" ]; then echo "signoff-$(2): failed:$$$$failed"; exit 1; fi

signoff-$(2)-quick:
	signoff run $$($(1)_SIGNOFF_CONFIG) --only slack,electrical,constrained,clocks -j $$($(1)_THREADS) \
	  --out build/signoff-$(2)-quick

$(4): $$($(1)_DESIGN)
	$$($(1)_CHECK_MAKE) place
	@failed=""; for check in $$($(1)_CI_CHECKS); do $$($(1)_CHECK_MAKE) $$$$check || failed="$$$$failed $(3)-$$$$check"; \
	  done; if [ -n "$$$$failed" ]; then echo "$(4): failed:$$$$failed"; exit 1; fi

.PHONY: signoff-$(2) signoff-$(2)-quick $(4)
endef

$(eval $(call cluster_product,GRADE,150,grade,ci-grade))

# ----------------------------------------------------------------------------
# Census of the release 1.4 layout at the grade's period
# ----------------------------------------------------------------------------

# The final layout of release 1.4 with sign-off's extraction of it, timed
# under the grade's constraints at each corner and mode
CENSUS_DIR     ?= $(GRADE_DIR)/census
CENSUS_LAYOUT  ?= $(METAL_DIR)/results/6_final.odb
CENSUS_SIGNOFF ?= $(METAL_SIGNOFF_OUT)
CENSUS_CORNERS  = slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C
CENSUS_PATHS    = 20

# Sign-off times the cells with the flow platform's copy of the kit's
# Liberty, which read the worst func path 0.2 ns faster than the kit's own
# views that the flow repairs with
CENSUS_LIBS     = SC_LIB_SLOW=$(KIT_FLOW)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  SC_LIB_TYP=$(KIT_FLOW)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  SC_LIB_FAST=$(KIT_FLOW)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

census:
	@mkdir -p $(CENSUS_DIR)
	@for item in $(CENSUS_CORNERS); do corner=$${item%%=*}; spef=$(CENSUS_SIGNOFF)/parasitics/$${item#*=}.spef; \
	  for mode in func shift; do \
	    if [ $$mode = func ]; then sdc=$(GRADE_FUNC_SDC); else sdc=$(SHIFT_SDC_FILES); fi; \
	    report=$(CENSUS_DIR)/census_$${mode}_$$corner.rpt; \
	    $(CENSUS_LIBS) CORNER=$$corner MODE=$$mode CENSUS_ODB=$(CENSUS_LAYOUT) CENSUS_SPEF=$$spef \
	      CENSUS_SDC=$$sdc CENSUS_PATHS=$(CENSUS_PATHS) CENSUS_REPORT=$$report \
	      $(PNR_CMD) scripts/census.tcl > $(CENSUS_DIR)/census_$${mode}_$$corner.log 2>&1 & \
	  done; done; wait
	@for report in $(CENSUS_DIR)/census_*.rpt; do \
	  grep -q '^# end' $$report || { echo "census: $$report unfinished"; exit 1; }; head -3 $$report; done

# The same measure of the grade's own final layout, after its sign-off
grade-census:
	$(MAKE) --no-print-directory census CENSUS_LAYOUT=$(GRADE_DIR)/results/6_final.odb \
	  CENSUS_SIGNOFF=$(GRADE_SIGNOFF_OUT) CENSUS_DIR=$(GRADE_DIR)/census_final

.PHONY: census grade-census grade-sources

endif

# Spare clusters placed with the grade's layout, and their check
include flow/grade_spare.mk
include flow/grade_equiv.mk
