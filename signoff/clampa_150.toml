# ============================================================================
# clampa_150.toml : sign-off configuration of the 150 MHz grade
# ============================================================================

include = ["signoff/clampa_150.limits.toml", "signoff/clampa_setup.toml", "signoff/clampa_150_modes.toml"]
name    = "clampa_150"
design  = "build/clampa_150/src/design.json"

# Release 1.4's function with the grade's timing changes, laid out anew
[files]
synth = "build/clampa_150/results/1_synth.v"
def   = "build/clampa_150/results/6_final.def"
gds   = "build/clampa_150/results/6_final.gds"
