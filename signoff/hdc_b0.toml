# ---------------------------------------------------------------------------
# hdc_b0.toml  Juterbog-HDC revision B0 sign-off
# ---------------------------------------------------------------------------

# B0 lays out A1's RTL afresh, so it is judged on A1's bench.
include = ["signoff/hdc_b0.limits.toml", "signoff/hdc_common.toml", "signoff/hdc_modes.toml", "signoff/hdc_b0_power.toml"]
name    = "hdc_b0"
design  = "build/b0/design.json"

[files]
synth = "build/b0/flow/1_synth.v"
def   = "build/b0/flow/6_final.def"
gds   = "build/b0/flow/6_final.gds"
