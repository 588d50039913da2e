# ---------------------------------------------------------------------------
# hdc_c2.toml  Juterbog-HDC revision C2 sign-off (160 MHz grade at B0's power)
# ---------------------------------------------------------------------------

# C2 lays out C1's function afresh on C0's outline, SRAM rows and pins, with
# clock enables on its idle pipelines, so it is judged on C1's bench at C0's
# clocks. Its SRAM access power is added as D0's is (specification, section
# 11.4), from C2's own workload.
include = ["signoff/hdc_c2.limits.toml", "signoff/hdc_common.toml", "signoff/hdc_c2_modes.toml", "signoff/hdc_c2_power.toml",
           "signoff/hdc_c2_sram_power.toml"]
name    = "hdc_c2"
design  = "build/c2/design.json"

[files]
synth = "build/c2/flow/1_synth.v"
def   = "build/c2/flow/6_final.def"
gds   = "build/c2/flow/6_final.gds"
