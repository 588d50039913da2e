# ---------------------------------------------------------------------------
# hdc_c0_fill.toml  C0's final layout with the kit's metal fill
# ---------------------------------------------------------------------------

# The fill lies on a copy of C0's GDS only, so this configuration is run
# with --only drc. TopMetal2 is the chip's and stays empty, so the kit's
# TopMetal2 density rules fail here by design.
include = ["signoff/hdc_c0.limits.toml", "signoff/hdc_common.toml", "signoff/hdc_c0_modes.toml", "signoff/hdc_c0_power.toml"]
name    = "hdc_c0_fill"
design  = "build/c0/design.json"

[vars]
fill_dir = "build/c0/fill/kit"

[files]
synth = "build/c0/flow/1_synth.v"
def   = "build/c0/flow/6_final.def"
gds   = "$fill_dir/filled.gds"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------

# The kit's extra rules are left out, as in a release of over 10,000 cells.
[decks]
density     = true
extra_rules = false
