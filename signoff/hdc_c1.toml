# ---------------------------------------------------------------------------
# hdc_c1.toml  Juterbog-HDC revision C1 sign-off
# ---------------------------------------------------------------------------

include = ["signoff/hdc_c0.limits.toml", "signoff/hdc_common.toml", "signoff/hdc_c0_modes.toml", "signoff/hdc_c0_power.toml"]
name    = "hdc_c1"
design  = "build/c1/design.json"

[files]
synth = "build/c1/1_synth.v"
def   = "build/c1/flow/6_final.def"
gds   = "build/c1/flow/6_final.gds"

# ---------------------------------------------------------------------------
# Metal-only change on C0's final layout
# ---------------------------------------------------------------------------

[frozen]
start = "build/c0/flow/6_final.def"
keep  = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
