// ==========================================================================
// scan_tb.sv  Shift through all scan chains of the netlist
// ==========================================================================

`timescale 1ns / 1ps

module scan_tb;

  localparam int Chains = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  hdc dut (
    .clk_core      (clk),
    .clk_axi       (clk),
    .rst_core_n    (rst_n),
    .rst_axi_n     (rst_n),
    .smp_i         (8'd0),
    .smp_q         (8'd0),
    .smp_valid     (1'b0),
    .smp_sof       (1'b0),
    .sym_i         (),
    .sym_q         (),
    .sym_valid     (),
    .sym_sof       (),
    .sym_eof       (),
    .hdr_valid     (),
    .hdr_pls       (),
    .hdr_vlsnr     (),
    .hdr_conf      (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .irq           (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---- Shift ---------------------------------------------------------------

  // The resets stay released: scan_mode takes them straight to the flops,
  // and a held reset would clear every chain. The flops start unknown, so a
  // chain's output turns known exactly one chain length after the start.
  int length [Chains];
  int invert [Chains];
  bit pattern [Chains][$];
  int first_known [Chains];
  int bits [Chains];
  int wrong [Chains];
  int unknown [Chains];
  logic [31:0] lfsr [Chains];

  initial begin
    int longest;
    int cycles;
    longest = 0;
    for (int k = 0; k < Chains; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]))
        $fatal(1, "chain %0d: no +length%0d given", k, k);
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), invert[k]))
        invert[k] = 0;
      if (length[k] > longest)
        longest = length[k];
      lfsr[k] = 32'hACE1_0000 + 32'h1357 * (k + 1);
      first_known[k] = -1;
    end
    cycles = 2 * longest + 32;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5;
      for (int k = 0; k < Chains; k++) begin
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        scan_in[k] = lfsr[k][0];
        pattern[k].push_back(lfsr[k][0]);
      end
      #5 clk = 1'b1;
      #5;
      for (int k = 0; k < Chains; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k]))
          first_known[k] = cycle;
        if (cycle >= length[k] - 1 && length[k] > 0) begin
          bits[k]++;
          if ($isunknown(scan_out[k]))
            unknown[k]++;
          else if (scan_out[k] !== (pattern[k][cycle - length[k] + 1] ^ invert[k][0]))
            wrong[k]++;
        end
      end
      #5 clk = 1'b0;
    end

    // ---- Results ------------------------------------------------------------
    for (int k = 0; k < Chains; k++)
      $display("chain %0d: delay %0d, %0d bits, %0d wrong, %0d unknown",
               k, first_known[k] < 0 ? -1 : first_known[k] + 1, bits[k], wrong[k], unknown[k]);
    $finish;
  end

endmodule
