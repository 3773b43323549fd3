# ============================================================================
# clampa_eco.toml : sign-off configuration of the release 1.2 ECO
# ============================================================================

include = ["signoff/clampa.limits.toml", "signoff/clampa_setup.toml", "signoff/clampa_modes.toml"]
name    = "clampa_eco"
design  = "build/clampa_eco/src/design.json"

# The patched RTL, its synthesis and the ECO layout, all built by make
[files]
synth = "build/clampa_eco/results/1_synth.v"
def   = "build/clampa_eco/results/6_final.def"
gds   = "build/clampa_eco/results/6_final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# The ECO starts from the rebuilt final layout of release 1.1. Only the
# gates that the patch leaves without a load are removed, with a repair
# buffer of their cone.
[frozen]
start  = "build/clampa/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["rebuffer3512", "rebuffer3374", "_28213_", "_28212_", "_28188_", "_28185_", "_28180_", "_28184_"]
reason = "gates and repair buffers of the frozen logic that the patch replaces, removed because nothing reads them"

# ============================================================================
# ECO goals
# ============================================================================

# The patch plan counts 2 registers and 24 gates, and repair adds a few
# buffers: an estimate of 30 cells, of which twice may be added
[[goal]]
figure = "cells_added"
max    = 60

[[goal]]
figure = "cells_moved"
max    = 0
