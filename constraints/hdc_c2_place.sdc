# ==========================================================================
# hdc_c2_place.sdc  Revision C2 placement: planned SRAM and clock gate leads
# ==========================================================================

# The clock tree stage clocks every SRAM ahead of its read registers. With
# ideal clocks, placement sees that lead only as a latency of the SRAM clock
# pins, which these lines give at the planned value.
set sram_lead 0.25

set_clock_latency [expr {-$sram_lead}] [get_pins {u_dly0.u_macro/A_CLK u_dly1.u_macro/A_CLK
                                                  u_sum0.u_macro/A_CLK u_sum1.u_macro/A_CLK
                                                  u_raw0.u_macro/A_CLK u_raw1.u_macro/A_CLK
                                                  u_pilot.u_macro/A_CLK}]

# Every clock gate stands above its registers in the tree, so its clock pin
# leads theirs by the gate's delay and the leaf levels below it. The value is
# the largest mean lead of a gate over its registers on C2's clock tree stage
# (1.036 ns at u_loop.u_decide.u_gate_pls_first, slow corner, from
# flow/gate_paths.tcl), rounded up.
set gate_lead 1.05

set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set_clock_latency [expr {-$gate_lead}] [get_pins -of_objects $clock_gates -filter "lib_pin_name == CLK"]

# A pin latency carries on to every register below the pin, so the gated
# clocks are set back to the ideal edge.
set_clock_latency 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == GCLK"]
