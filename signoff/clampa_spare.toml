# ============================================================================
# clampa_spare.toml : sign-off configuration of the release 1.3 spare cells
# ============================================================================

include = ["signoff/clampa.limits.toml", "signoff/clampa_setup.toml", "signoff/clampa_modes.toml"]
name    = "clampa_spare"
design  = "build/clampa_spare/src/design.json"

# Release 1.2's patched RTL and synthesis, and the layout with spare cells
[files]
synth = "build/clampa_eco/results/1_synth.v"
def   = "build/clampa_spare/results/6_final.def"
gds   = "build/clampa_spare/results/6_final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# The spare cells start from the rebuilt final layout of release 1.2 and
# take free sites alone
[frozen]
start  = "build/clampa_eco/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "spare cells and their buffers are added in free sites, and no start cell is changed"

# ============================================================================
# Spare goals
# ============================================================================

# The plan places 896 spare cells in 48 clusters, of which twice may be
# added with the buffers and delay cells of their nets
[[goal]]
figure = "cells_added"
max    = 1792

[[goal]]
figure = "cells_moved"
max    = 0
