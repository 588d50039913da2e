# ---------------------------------------------------------------------------
# hdc_c2.limits.toml  Juterbog-HDC revision C2 targets, 160 MHz grade at B0's power
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                        # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 3                      # static drop on each rail

[routing]
top_layer        = "Metal5"          # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"       # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 6.25                # 160 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["clk_axi"]
modes          = ["func"]
period_ns      = 12.5                # 80 MHz, synchronous 2:1 with clk_core
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["*"]
modes          = ["func"]
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 20.0                # scan shift, 50 MHz
uncertainty_ns = [0.05, 0.21]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name     = ["smp_*"]
modes    = ["func"]
input_ns = [0.0, 2.9]                # demodulator abuts the west edge

[[timing.port]]
name      = ["sym_*", "hdr_*"]
modes     = ["func"]
output_ns = [0.0, 3.6]               # decoder across a channel on the east

[[timing.port]]
name      = ["s_axi_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 7.1]
output_ns = [0.0, 7.1]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

[[timing.port]]
name   = ["clk_core", "clk_axi"]
driver = "sg13g2_buf_8"

[[timing.port]]
name   = ["smp_*"]
driver = "sg13g2_buf_2"

[[timing.port]]
name    = ["sym_*", "hdr_*"]
load_ff = 50

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 30

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "macro_area_um2"            # all seven SRAMs at their full size
min    = 520000

[[goal]]
figure = "bench_samples_per_cycle"   # sustained input rate
min    = 1.0

[[goal]]
figure = "bench_min_latency_min"     # payload latency in cycles
min    = 1900

[[goal]]
figure = "bench_max_latency_max"
max    = 1900

[[goal]]
figure = "bench_min_iterations_min"  # completed loop iterations per frame
min    = 3

[[goal]]
figure = "bench_max_fill_max"        # loop fill in cycles
max    = 56

# ---------------------------------------------------------------------------
# Revision C0's outline (B0's) and cell area at the faster clock; power
# within B0's budget of 47.0 mW, now at 160 MHz
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"              # B0's frozen outline, 2,363.52 x 1,194.48 um
min    = 2823177
max    = 2823178

[[goal]]
figure = "cell_area_um2"             # standard cells of the final layout, fill left out
max    = 1000000

[[goal]]
figure = "power_mw"                  # workload activity, typical corner, at 160 MHz, SRAM accesses counted
max    = 47.0
