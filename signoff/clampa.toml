# ============================================================================
# clampa.toml : sign-off configuration of the Clampa chip
# ============================================================================

include = ["signoff/clampa.limits.toml", "signoff/clampa_setup.toml", "signoff/clampa_modes.toml"]
design  = "design.json"

[files]
synth = "build/clampa/results/1_synth.v"
def   = "build/clampa/results/6_final.def"
gds   = "build/clampa/results/6_final.gds"

