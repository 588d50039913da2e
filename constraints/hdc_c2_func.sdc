# ==========================================================================
# hdc_c2_func.sdc  Revision C2 functional mode: clocks, port budgets, resets
# ==========================================================================

source /opt/signoff/sdc.tcl

# ---- Clocks ---------------------------------------------------------------

# Revision C2, the 160 MHz grade at B0's power (specification, section 12)
create_clock -name clk_core -period 6.25 [get_ports clk_core]

# clk_axi comes from clk_core's root at half the rate: exactly two clk_core
# periods.
create_clock -name clk_axi -period 12.5 [get_ports clk_axi]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ---- Mode -----------------------------------------------------------------

# Functional mode: scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
# Test mode off, so the synchronizer bypass muxes pass the synchronized resets.
set_case_analysis 0 [get_ports scan_mode]

# ---- Drivers and loads ----------------------------------------------------

set clock_ports  [get_ports {clk_core clk_axi}]
set sample_ports [get_ports {smp_i* smp_q* smp_valid smp_sof}]
set other_inputs [get_ports {rst_core_n rst_axi_n s_axi_awaddr* s_axi_awprot* s_axi_awvalid
                             s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr*
                             s_axi_arprot* s_axi_arvalid s_axi_rready scan_en scan_mode scan_in*}]
set east_outputs [get_ports {sym_i* sym_q* sym_valid sym_sof sym_eof
                             hdr_valid hdr_pls* hdr_vlsnr* hdr_conf*}]
set axi_inputs   [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb*
                             s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid
                             s_axi_rready}]
set axi_outputs  [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                             s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $sample_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $other_inputs
set_load 0.050 $east_outputs
set_load 0.030 $axi_outputs
set_load 0.030 [get_ports scan_out*]

# ---- clk_core: samples in, symbols and header out -------------------------

set core [at_mean_arrival clk_core]

set_input_delay  {*}$core -max 2.9 $sample_ports
set_input_delay  {*}$core -min 0.0 $sample_ports
set_output_delay {*}$core -max 3.6 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs

# ---- clk_axi: AXI4-Lite slave and interrupt -------------------------------

set axi [at_mean_arrival clk_axi]

set_input_delay  {*}$axi -max 7.1 $axi_inputs
set_input_delay  {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.1 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# ---- Scan ports -----------------------------------------------------------

set_input_delay  {*}$core -max 2.9 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 2.9 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# ---- Resets ---------------------------------------------------------------

# The resets are asynchronous and reach only the first flops of their
# synchronizers here. Assertion is bounded to 98% of one clk_core period
# (6.125 ns, taken down to 6.1 as A0's 7.142 ns was to 7.0), and the hold
# check is cut because the release is retimed by the synchronizer.
set_max_delay -ignore_clock_latency 6.1 -from [get_ports {rst_core_n rst_axi_n}]
# Release is retimed by the synchronizer, so no hold check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
