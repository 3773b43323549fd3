# ============================================================================
# grade_spare.mk : spare clusters of the 150 MHz grade
# ============================================================================

ifndef ECO_SUBMAKE

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------

# The clusters keep release 1.3's rules: every register within 200 um of a
# cluster, windows clear of the macro rows and of the sample port registers,
# and 20 spare flops a chain. They are planned to 190 um, because
# legalisation, repair and the tree still move registers after the plan.
# The layout stages hash their own Tcl files alone, so the planner enters
# the stamps by its digest.
GRADE_SPARE_PLANNER := $(firstword $(shell cat scripts/spare_clusters.py scripts/spare_plan.py | sha256sum))

GRADE_STAGE_SETTINGS = SPARE_REACH_UM=190 SPARE_AIM_UM=170 SPARE_WINDOW_UM=40 SPARE_CHAIN_QUOTA=20 \
                       SPARE_KEEP_CLEAR=u_core\.u_sample_capture\.(capture|word)_ SPARE_CLEAR_UM=60 \
                       SPARE_CLOCK_REACH_UM=50 \
                       SPARE_WRAPPER_SKIP=u_core.u_test_clock_gate.*,u_core.u_mbist.u_clock_gate.*,u_core.u_memory_access.*.u_clock_gate.* \
                       SPARE_PLANNER=$(GRADE_SPARE_PLANNER)

# The grade's flow places the clusters between global placement and scan
# stitch, and its stages read the settings from their environment
CLUSTER_LAYOUT_SETTINGS += STITCH_START=3_1_spare_clusters STAGE_SETTINGS="$(GRADE_STAGE_SETTINGS)" \
                           $(foreach setting,$(GRADE_STAGE_SETTINGS),'$(setting)')

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Release 1.3's rules for free spares on the placed layout, or on a later
# one given as GRADE_SPARE_DEF. The timing patch adds 28 registers, so the
# grade's 6,927 registers and 80 spare flops fill four chains of 1,751 to
# 1,752 flops, where release 1.3 had 1,744 to 1,745.
# The same targets serve the 133 MHz part's layout with CLUSTER_DIR,
# CLUSTER_RELEASE and CLUSTER_CHAIN_LENGTH set (flow/part133.mk).
CLUSTER_DIR          ?= $(GRADE_DIR)
CLUSTER_RELEASE      ?= 2.1
CLUSTER_CHAIN_LENGTH ?= 1751 1752
GRADE_SPARE_DEF      ?= $(CLUSTER_DIR)/results/3_3_detail_place.def
GRADE_SPARE_ARGS      = --chains $(CLUSTER_DIR)/results/scan_chains.txt --plan $(CLUSTER_DIR)/results/3_1_spare_plan.txt \
                        $(SPARE_ARGS)

grade-spare-check test-grade-spare-check: SPARE_CHAIN_LENGTH = $(CLUSTER_CHAIN_LENGTH)
GRADE_SPARE_BAD     = $(CLUSTER_DIR)/checks/spare_bad

grade-spare-check:
	python3 scripts/spare_check.py --def $(GRADE_SPARE_DEF) $(GRADE_SPARE_ARGS)

# A copy with one tied input moved to the tie net of the nearest other
# cluster must fail
test-grade-spare-check: CHECKS_DIR = $(CLUSTER_DIR)/checks
test-grade-spare-check:
	python3 scripts/spare_fault.py --def $(GRADE_SPARE_DEF) --lefs $(ALL_LEFS) --faults tie_other --out $(GRADE_SPARE_BAD)
	$(call expect_spare_line,python3 scripts/spare_check.py --def $(GRADE_SPARE_BAD)/tie_other.def $(GRADE_SPARE_ARGS), \
	  -f $(GRADE_SPARE_BAD)/tie_other.expect)

# ----------------------------------------------------------------------------
# Map and layer digests of the final layout
# ----------------------------------------------------------------------------

# The open fractions of the wrapper gates come from release 1.1's power
# record, whose function and workloads the grade keeps
GRADE_FINAL_DEF  = $(CLUSTER_DIR)/results/6_final.def
GRADE_SPARE_MAP  = $(CLUSTER_DIR)/results/spare_map.tsv
GRADE_LAYERS     = $(CLUSTER_DIR)/results/layer_digest.txt

grade-spare-map:
	python3 scripts/spare_map.py --def $(GRADE_FINAL_DEF) --chains $(CLUSTER_DIR)/results/scan_chains.txt \
	  --lefs $(ALL_LEFS) --units $(SPARE_UNITS) --open-fractions $(SPARE_OPEN) \
	  --plan-report $(CLUSTER_DIR)/reports/3_1_spare_plan.rpt --output $(GRADE_SPARE_MAP)

grade-layer-digest:
	$(MAKE) --no-print-directory layer-digest ECO_SUBMAKE=1 BUILD_DIR=$(CLUSTER_DIR) LAYER_DIGEST=$(GRADE_LAYERS) \
	  LAYER_SOURCE="final GDS of release $(CLUSTER_RELEASE), commit $$(git rev-parse --short HEAD)"

test-grade-layer-digest:
	$(MAKE) --no-print-directory test-layer-digest ECO_SUBMAKE=1 BUILD_DIR=$(CLUSTER_DIR)

.PHONY: grade-spare-check test-grade-spare-check grade-spare-map grade-layer-digest test-grade-layer-digest

endif
