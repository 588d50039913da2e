# ---------------------------------------------------------------------------
# hdc_c0_modes.toml  Modes of revision C0 (160 MHz); scan shift stays at 50 MHz
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hdc_c0_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hdc_shift.sdc"]
