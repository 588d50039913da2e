# ---------------------------------------------------------------------------
# hdc.toml  Juterbog-HDC revision A0 sign-off
# ---------------------------------------------------------------------------

include = ["signoff/hdc.limits.toml", "signoff/hdc_common.toml", "signoff/hdc_modes.toml", "signoff/hdc_power.toml"]
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"
