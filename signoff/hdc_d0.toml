# ---------------------------------------------------------------------------
# hdc_d0.toml  Juterbog-HDC revision D0 sign-off (five SRAMs)
# ---------------------------------------------------------------------------

# D0 lays out C1's function afresh on five SRAMs, so it is judged on C1's
# bench with D0's own cases.
include = ["signoff/hdc_d0.limits.toml", "signoff/hdc_common.toml", "signoff/hdc_d0_modes.toml", "signoff/hdc_d0_power.toml",
           "signoff/hdc_d0_sram_power.toml"]
name    = "hdc_d0"
design  = "build/d0/design.json"

[files]
synth = "build/d0/flow/1_synth.v"
def   = "build/d0/flow/6_final.def"
gds   = "build/d0/flow/6_final.gds"

# ---------------------------------------------------------------------------
# SRAMs: u_dly 512x64, u_raw 512x32, u_sum0 and u_sum1 256x48, u_pilot 256x64
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
