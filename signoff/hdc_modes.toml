# ---------------------------------------------------------------------------
# hdc_modes.toml  Modes of revisions A0, A1 and B0 (140 MHz)
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hdc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hdc_shift.sdc"]
