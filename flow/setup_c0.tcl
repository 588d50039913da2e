# ==========================================================================
# setup_c0.tcl  Revision C0 settings over those of B0
# ==========================================================================

# C0 is B0's layout architecture at 160 MHz (specification, section 9):
# B0's outline, SRAM rows and pins, with settings of its own where the
# faster clock needs them.
source flow/setup_b0.tcl

# ---- Pins -----------------------------------------------------------------

# Every pin at B0's place and layer, from B0's final DEF
set pin_script flow/pins_c0.tcl

# ---- Constraints ----------------------------------------------------------

set sdc_func constraints/hdc_c0_func.sdc

# ---- Clock tree -----------------------------------------------------------

# The 256x48 SRAMs' read data leaves as little as 0.14 ns at 6.25 ns
# (specification, section 9.2), so every SRAM is clocked ahead of its read
# registers.
set sram_clock_lead  0.25

# ---- Extraction and repair on the routes ----------------------------------

set extraction       signoff
set route_eco_setup  0.12            ;# the fill over the block costs up to 0.05 ns (specification, section 9.6)
set route_eco_hold   0.05
