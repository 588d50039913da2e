# ---------------------------------------------------------------------------
# hdc_c2_modes.toml  Modes of revision C2 (160 MHz); scan shift stays at 50 MHz
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hdc_c2_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hdc_c2_shift.sdc"]
