# ============================================================================
# grade_spare.mk : spare clusters of the 150 MHz grade
# ============================================================================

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
