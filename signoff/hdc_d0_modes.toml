# ---------------------------------------------------------------------------
# hdc_d0_modes.toml  Modes of revision D0
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hdc_d0_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hdc_d0_shift.sdc"]
