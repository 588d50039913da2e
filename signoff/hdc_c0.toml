# ---------------------------------------------------------------------------
# hdc_c0.toml  Juterbog-HDC revision C0 sign-off (160 MHz grade)
# ---------------------------------------------------------------------------

# C0 lays out A1's function afresh on B0's outline and architecture, so it
# is judged on A1's bench, run at C0's clocks.
include = ["signoff/hdc_c0.limits.toml", "signoff/hdc_common.toml", "signoff/hdc_c0_modes.toml", "signoff/hdc_c0_power.toml"]
name    = "hdc_c0"
design  = "build/c0/design.json"

[files]
synth = "build/c0/flow/1_synth.v"
def   = "build/c0/flow/6_final.def"
gds   = "build/c0/flow/6_final.gds"
