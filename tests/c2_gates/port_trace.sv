// ==========================================================================
// port_trace.sv  Output ports of the bench's design, every core cycle
// ==========================================================================

`timescale 1ns/1ps

// A second top beside the bench. It writes the ports at the bench's own
// sample point, 85% into each core cycle, in the order of the sweep's trace.
module port_trace;

  int trace;
  int traced = 0;

  initial begin
    string name;
    name = "trace.txt";
    void'($value$plusargs("trace=%s", name));
    trace = $fopen(name, "w");
    forever begin
      @(hdc_tb.ev_sample);
      $fwrite(trace, "%0d %b %b %b %h %h %b %h %h %h %b %b %b %b %b %b %b %h %b %h\n", hdc_tb.abs_cycle,
              hdc_tb.dut.sym_valid, hdc_tb.dut.sym_sof, hdc_tb.dut.sym_eof, hdc_tb.dut.sym_i, hdc_tb.dut.sym_q,
              hdc_tb.dut.hdr_valid, hdc_tb.dut.hdr_pls, hdc_tb.dut.hdr_vlsnr, hdc_tb.dut.hdr_conf,
              hdc_tb.dut.s_axi_awready, hdc_tb.dut.s_axi_wready, hdc_tb.dut.s_axi_bvalid, hdc_tb.dut.s_axi_bresp,
              hdc_tb.dut.s_axi_arready, hdc_tb.dut.s_axi_rvalid, hdc_tb.dut.s_axi_rresp, hdc_tb.dut.s_axi_rdata,
              hdc_tb.dut.irq, hdc_tb.dut.scan_out);
      traced++;
    end
  end

  final begin
    $fclose(trace);
    $display("port trace: %0d core cycles", traced);
  end

endmodule
