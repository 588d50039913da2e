# ---------------------------------------------------------------------------
# hdc_a1.toml  Juterbog-HDC revision A1 sign-off
# ---------------------------------------------------------------------------

include = ["signoff/hdc.limits.toml", "signoff/hdc_common.toml", "signoff/hdc_power.toml"]
name    = "hdc_a1"
design  = "build/a1/design.json"

[files]
synth = "build/a1/1_synth.v"
def   = "build/a1/flow/6_final.def"
gds   = "build/a1/flow/6_final.gds"
