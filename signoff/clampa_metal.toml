# ============================================================================
# clampa_metal.toml : sign-off configuration of the release 1.4 metal change
# ============================================================================

include = ["signoff/clampa.limits.toml", "signoff/clampa_setup.toml", "signoff/clampa_modes.toml"]
name    = "clampa_metal"
design  = "build/clampa_metal/src/design.json"

# The patched RTL's synthesis, and the layout with the spare cells rewired
[files]
synth = "build/clampa_metal/synth/results/1_synth.v"
def   = "build/clampa_metal/results/6_final.def"
gds   = "build/clampa_metal/results/6_final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# The change starts from the rebuilt final layout of release 1.3 and changes
# metal and via layers alone
[frozen]
start  = "build/clampa_spare/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "the fix rewires spare cells of release 1.3 in metal and via layers, and every layer below Metal1 stays"

# ============================================================================
# Metal-only goals
# ============================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
