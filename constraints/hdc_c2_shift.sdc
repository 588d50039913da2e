# ==========================================================================
# hdc_c2_shift.sdc  Revision C2 scan shift: one clock on both ports
# ==========================================================================

source /opt/signoff/sdc.tcl

# ---- Clock ----------------------------------------------------------------

create_clock -name clk_shift -period 20.0 [get_ports {clk_core clk_axi}]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ---- Mode -----------------------------------------------------------------

# Shift: every scan flop takes its scan input and every clock gate is forced on.
set_case_analysis 1 [get_ports scan_en]
# Test mode: the reset ports bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# ---- Drivers and loads ----------------------------------------------------

set clock_ports  [get_ports {clk_core clk_axi}]
set sample_ports [get_ports {smp_i* smp_q* smp_valid smp_sof}]
set data_inputs  [get_ports {smp_i* smp_q* smp_valid smp_sof s_axi_awaddr* s_axi_awprot*
                             s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
                             s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready scan_in*}]
set other_inputs [get_ports {rst_core_n rst_axi_n s_axi_awaddr* s_axi_awprot* s_axi_awvalid
                             s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr*
                             s_axi_arprot* s_axi_arvalid s_axi_rready scan_en scan_mode scan_in*}]
set east_outputs [get_ports {sym_i* sym_q* sym_valid sym_sof sym_eof
                             hdr_valid hdr_pls* hdr_vlsnr* hdr_conf*}]
set all_outputs  [get_ports {sym_i* sym_q* sym_valid sym_sof sym_eof hdr_valid hdr_pls*
                             hdr_vlsnr* hdr_conf* s_axi_awready s_axi_wready s_axi_bresp*
                             s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid
                             irq scan_out*}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $sample_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $other_inputs
set_load 0.050 $east_outputs
set_load 0.030 [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                           s_axi_rdata* s_axi_rresp* s_axi_rvalid irq scan_out*}]

# ---- Tester ports ---------------------------------------------------------

set shift [at_mean_arrival clk_shift]

set_input_delay  {*}$shift -max 8.0 $data_inputs
set_input_delay  {*}$shift -min 0.0 $data_inputs
set_output_delay {*}$shift -max 8.0 $all_outputs
set_output_delay {*}$shift -min 0.0 $all_outputs

# ---- Resets ---------------------------------------------------------------

# With scan_mode high the resets bypass their synchronizers and reach every
# flop's reset pin. Assertion is bounded, and the hold check is cut because
# the tester holds the resets released throughout the shift.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports {rst_core_n rst_axi_n}]
# The tester holds the resets released while shifting, so no hold check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
