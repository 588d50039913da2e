// ==========================================================================
// hdc_sram_dly.sv  Payload delay and pilot SRAM, 256 x 64, registered read data
// ==========================================================================

module hdc_sram_dly (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] q
);

  logic        read_done;
  logic [63:0] dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

  // ---- Read data register ------------------------------------------------

  // The wrapper has no reset, because nothing is assumed about the contents
  // and the data register is only used after a read has loaded it.
  always_ff @(posedge clk) begin
    read_done <= en & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      q <= dout;
    end
  end

endmodule
