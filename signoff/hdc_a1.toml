# ---------------------------------------------------------------------------
# hdc_a1.toml  Juterbog-HDC revision A1 sign-off
# ---------------------------------------------------------------------------

include = ["signoff/hdc.limits.toml", "signoff/hdc_common.toml", "signoff/hdc_modes.toml", "signoff/hdc_power.toml"]
name    = "hdc_a1"
design  = "build/a1/design.json"

[files]
synth = "build/a1/1_synth.v"
def   = "build/a1/flow/6_final.def"
gds   = "build/a1/flow/6_final.gds"

# ---------------------------------------------------------------------------
# Metal-only change on A0's final layout
# ---------------------------------------------------------------------------

[frozen]
start = "build/flow/6_final.def"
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
