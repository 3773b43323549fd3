# ============================================================================
# clampa_modes.toml : sign-off modes of the 133 MHz part
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/clampa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/clampa_shift.sdc"]

# In func mode the scan inputs are timed on clk with a quarter of the core
# period, so that the chain heads keep a hold check
[[timing.port]]
name      = ["scan_in"]
modes     = ["func"]
input_ns  = [0.0, 1.875]
