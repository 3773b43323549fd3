# ============================================================================
# clampa_133.toml : sign-off configuration of the 133 MHz part
# ============================================================================

include = ["signoff/clampa.limits.toml", "signoff/clampa_setup.toml", "signoff/clampa_modes.toml"]
name    = "clampa_133"
design  = "build/clampa_133/src/design.json"

# The patched RTL, laid out anew with spare clusters
[files]
synth = "build/clampa_133/results/1_synth.v"
def   = "build/clampa_133/results/6_final.def"
gds   = "build/clampa_133/results/6_final.gds"
