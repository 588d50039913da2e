// ==========================================================================
// hdc_sram_hdr.sv  Raw header SRAM, 512 x 32, one port
// ==========================================================================

module hdc_sram_hdr (
  input  logic        clk,
  input  logic        rd_en,
  input  logic        wr_en,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] q
);

  logic        read_done;
  logic [31:0] dout;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (rd_en | wr_en),
    .A_WEN       (wr_en),
    .A_REN       (rd_en & ~wr_en),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

  // ---- Read data register ------------------------------------------------

  always_ff @(posedge clk) begin
    read_done <= rd_en & ~wr_en;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      q <= dout;
    end
  end

  // ---- One access a cycle ------------------------------------------------

  // The macro has one port. A read asked on a write's edge is lost, so the
  // schedule must keep them apart.
  // synthesis translate_off
  always_ff @(posedge clk) begin
    if (rd_en && wr_en) begin
      $error("%m: read and write on one edge");
    end
  end
  // synthesis translate_on

endmodule
