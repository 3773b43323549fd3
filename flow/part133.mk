# ============================================================================
# part133.mk : the 133 MHz part, laid out anew from its patched sources
# ============================================================================

ifndef ECO_SUBMAKE

PART_NAME      = $(DESIGN_NAME)_133
PART_DIR       = build/$(PART_NAME)
PART_RELEASE   = 1.5

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The RTL with the fixes of releases 1.2 to 1.4 applied, as release 1.4's
# sources were made, at the 133 MHz part's period and constraints
PART_SRC       = $(PART_DIR)/src
PART_DESIGN    = $(PART_SRC)/design.json
PART_RTL_FILES = $(addprefix $(PART_SRC)/,$(RTL_FILES))

$(PART_DESIGN): $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) design.json $(RTL_FILES) scripts/eco_sources.py
	python3 scripts/eco_sources.py --patches $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) --out $(PART_SRC)

part-sources: $(PART_DESIGN)

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

# Release 1.1's floorplan, pad ring, macro places and power grid, with the
# spare clusters placed at placement and the layout settings of the grade,
# whose floorplan and clusters it shares
PART_THREADS  ?= 8
PART_MAKE      = $(MAKE) --no-print-directory ECO_SUBMAKE=1 BUILD_DIR=$(PART_DIR) RTL_FILES="$(PART_RTL_FILES)" \
                 THREADS=$(PART_THREADS) $(CLUSTER_LAYOUT_SETTINGS)

PART_SIGNOFF_CONFIG = signoff/clampa_133.toml
PART_SIGNOFF_OUT   ?= build/signoff-133
PART_CHECK_MAKE     = $(PART_MAKE) SIGNOFF_CONFIG=$(PART_SIGNOFF_CONFIG) SIGNOFF_OUT=$(PART_SIGNOFF_OUT) \
                      PICTURE_NAME=$(PART_NAME) CHECKS_DIR=$(PART_DIR)/checks CI_OUT=$(CI_OUT)/part133 \
                      EQUIV_SPARES=$(abspath $(PART_DIR)/results/3_1_spare_plan.txt)

part-%: $(PART_DESIGN)
	$(PART_CHECK_MAKE) $*

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------

# The grade's cluster checks on this layout. Its 6,899 registers and 80
# spare flops fill four chains of 1,744 to 1,745 flops.
PART_CLUSTER = CLUSTER_DIR=$(PART_DIR) CLUSTER_RELEASE=$(PART_RELEASE) CLUSTER_CHAIN_LENGTH="1744 1745"
PART_SPARE_DEF    ?=
PART_SPARE_TARGETS = part-spare-check test-part-spare-check part-spare-map part-layer-digest test-part-layer-digest

$(PART_SPARE_TARGETS):
	$(MAKE) --no-print-directory $(subst part-,grade-,$@) $(PART_CLUSTER) \
	  $(if $(PART_SPARE_DEF),GRADE_SPARE_DEF=$(PART_SPARE_DEF))

# ----------------------------------------------------------------------------
# Sign-off and continuous integration
# ----------------------------------------------------------------------------

# The part's own checks in its sign-off, and the grade's CI checks
PART_CHECKS    = $(PART_SPARE_TARGETS)
PART_CI_CHECKS = $(GRADE_CI_CHECKS)

$(eval $(call cluster_product,PART,133,part,ci-133))

.PHONY: part-sources $(PART_SPARE_TARGETS)

endif
