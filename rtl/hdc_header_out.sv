// ==========================================================================
// hdc_header_out.sv  Header port and HEADER status register
// ==========================================================================

module hdc_header_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        dec_load,
  input  logic        dec_last,
  input  logic [6:0]  dec_pls,
  input  logic [5:0]  dec_vlsnr,
  input  logic [7:0]  dec_conf,
  output logic        hdr_valid,
  output logic [6:0]  hdr_pls,
  output logic [5:0]  hdr_vlsnr,
  output logic [7:0]  hdr_conf,
  output logic        hdr_done_evt,
  output logic [20:0] hdr_status,
  output logic        hdr_status_valid
);

  logic load_last;
  logic take;
  logic port_gclk;
  logic status_gclk;

  // The decision register shows its new value in the cycle after its load,
  // so the header is taken one cycle after the last iteration's load.
  assign load_last = dec_load & dec_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= load_last;
    end
  end

  // ---- Header port --------------------------------------------------------

  // The gate also opens in reset, so that these flops see a clock edge while
  // the reset is low even where a simulator missed the reset's falling edge.
  hdc_clock_gate u_port_gate (
    .clk     (clk),
    .en      (take | !rst_n),
    .test_en (test_en),
    .gclk    (port_gclk)
  );

  always_ff @(posedge port_gclk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_pls   <= '0;
      hdr_vlsnr <= '0;
      hdr_conf  <= '0;
    end else begin
      hdr_pls   <= dec_pls;
      hdr_vlsnr <= dec_vlsnr;
      hdr_conf  <= dec_conf;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= take;
    end
  end

  assign hdr_done_evt = hdr_valid;

  // ---- HEADER status ------------------------------------------------------

  logic status_reset;

  // The AXI domain reads these flops, so the core reset reaches them through
  // the D input as a timed synchronous path and the gate opens for it.
  assign status_reset = !rst_n;

  hdc_clock_gate u_status_gate (
    .clk     (clk),
    .en      (take | status_reset),
    .test_en (test_en),
    .gclk    (status_gclk)
  );

  always_ff @(posedge status_gclk) begin
    if (status_reset) begin
      hdr_status       <= '0;
      hdr_status_valid <= 1'b0;
    end else begin
      hdr_status       <= {dec_conf, dec_vlsnr, dec_pls};
      hdr_status_valid <= 1'b1;
    end
  end

endmodule
