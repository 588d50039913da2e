# ==========================================================================
# hdc_c2_place.sdc  Revision C2 placement: planned SRAM clock lead
# ==========================================================================

# The clock tree stage clocks every SRAM ahead of its read registers. With
# ideal clocks, placement sees that lead only as a latency of the SRAM clock
# pins, which these lines give at the planned value.
set sram_lead 0.25

set_clock_latency [expr {-$sram_lead}] [get_pins {u_dly0.u_macro/A_CLK u_dly1.u_macro/A_CLK
                                                  u_sum0.u_macro/A_CLK u_sum1.u_macro/A_CLK
                                                  u_raw0.u_macro/A_CLK u_raw1.u_macro/A_CLK
                                                  u_pilot.u_macro/A_CLK}]
