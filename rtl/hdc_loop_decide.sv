// ==========================================================================
// hdc_loop_decide.sv  Joint PLS and VL-SNR decisions beside the loop
// ==========================================================================

module hdc_loop_decide (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              flush,
  input  logic              block_done,
  input  logic [4:0]        done_block,
  input  logic [31:0][13:0] transform,
  output logic [6:0]        pls_result,
  output logic [5:0]        vlsnr_result,
  output logic [7:0]        conf_result
);

  localparam logic [4:0] PLS_FIRST   = 5'd1;
  localparam logic [4:0] PLS_SECOND  = 5'd2;
  localparam logic [4:0] VLSNR_FIRST = 5'd3;
  localparam logic [4:0] VLSNR_LAST  = 5'd30;

  // ---- Transforms of the PLS halves -----------------------------------------

  logic                     pls_first_load;
  logic                     pls_second_load;
  logic                     pls_first_gclk;
  logic                     pls_second_gclk;
  logic [31:0][13:0]        pls_first;
  logic [31:0][13:0]        pls_second;

  assign pls_first_load  = block_done & (done_block == PLS_FIRST);
  assign pls_second_load = block_done & (done_block == PLS_SECOND);

  hdc_clock_gate u_gate_pls_first (
    .clk     (clk),
    .en      (pls_first_load),
    .test_en (test_en),
    .gclk    (pls_first_gclk)
  );

  hdc_clock_gate u_gate_pls_second (
    .clk     (clk),
    .en      (pls_second_load),
    .test_en (test_en),
    .gclk    (pls_second_gclk)
  );

  always_ff @(posedge pls_first_gclk) begin
    pls_first <= transform;
  end

  always_ff @(posedge pls_second_gclk) begin
    pls_second <= transform;
  end

  // ---- VL-SNR sums over blocks 3 to 30 --------------------------------------

  logic                     vlsnr_add;
  logic                     vlsnr_gclk;
  logic [31:0][18:0]        vlsnr_sum;

  assign vlsnr_add = block_done & (done_block >= VLSNR_FIRST) & (done_block <= VLSNR_LAST);

  hdc_clock_gate u_gate_vlsnr (
    .clk     (clk),
    .en      (vlsnr_add),
    .test_en (test_en),
    .gclk    (vlsnr_gclk)
  );

  always_ff @(posedge vlsnr_gclk) begin
    for (int j = 0; j < 32; j++) begin
      if (done_block == VLSNR_FIRST) begin
        vlsnr_sum[j] <= 19'($signed(transform[j]));
      end else begin
        vlsnr_sum[j] <= 19'($signed(vlsnr_sum[j]) + $signed(transform[j]));
      end
    end
  end

  // ---- Scan control ---------------------------------------------------------

  // One scanner serves both decisions: the 64 PLS candidates two a cycle
  // after block 2, and the 32 VL-SNR sums two a cycle after block 30.
  logic       scan_active;
  logic       scan_vlsnr;
  logic [4:0] scan_step;
  logic       scan_last;

  assign scan_last = scan_vlsnr ? (scan_step == 5'd15) : (scan_step == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_vlsnr  <= 1'b0;
      scan_step   <= '0;
    end else if (flush) begin
      scan_active <= 1'b0;
    end else if (pls_second_load) begin
      scan_active <= 1'b1;
      scan_vlsnr  <= 1'b0;
      scan_step   <= '0;
    end else if (block_done & (done_block == VLSNR_LAST)) begin
      scan_active <= 1'b1;
      scan_vlsnr  <= 1'b1;
      scan_step   <= '0;
    end else if (scan_active) begin
      scan_step <= scan_step + 5'd1;
      if (scan_last) begin
        scan_active <= 1'b0;
      end
    end
  end

  // ---- Stage 1: candidate values --------------------------------------------

  logic signed [14:0] first_value;
  logic signed [14:0] second_value;
  logic signed [18:0] value_low;
  logic signed [18:0] value_high;
  logic [5:0]         index_low;
  logic [5:0]         index_high;
  logic               cand_valid;
  logic               cand_first;
  logic               cand_last;
  logic               cand_vlsnr;

  assign first_value  = 15'($signed(pls_first[scan_step]));
  assign second_value = 15'($signed(pls_second[scan_step]));

  always_ff @(posedge clk) begin
    if (scan_vlsnr) begin
      value_low  <= $signed(vlsnr_sum[{scan_step[3:0], 1'b0}]);
      value_high <= $signed(vlsnr_sum[{scan_step[3:0], 1'b1}]);
      index_low  <= {1'b0, scan_step[3:0], 1'b0};
      index_high <= {1'b0, scan_step[3:0], 1'b1};
    end else begin
      value_low  <= 19'(first_value + second_value);
      value_high <= 19'(first_value - second_value);
      index_low  <= {1'b0, scan_step};
      index_high <= {1'b1, scan_step};
    end
    cand_first <= scan_step == 5'd0;
    cand_last  <= scan_last;
    cand_vlsnr <= scan_vlsnr;
  end

  // ---- Stage 2: better of the pair ------------------------------------------

  logic [18:0] magnitude_low;
  logic [18:0] magnitude_high;
  logic [18:0] pair_magnitude;
  logic [5:0]  pair_index;
  logic        pair_negative;
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic        pair_vlsnr;

  assign magnitude_low  = value_low[18]  ? 19'(-value_low)  : 19'(value_low);
  assign magnitude_high = value_high[18] ? 19'(-value_high) : 19'(value_high);

  // The low candidate always has the smaller index, so it keeps a tie.
  always_ff @(posedge clk) begin
    if (magnitude_high > magnitude_low) begin
      pair_magnitude <= magnitude_high;
      pair_index     <= index_high;
      pair_negative  <= value_high[18];
    end else begin
      pair_magnitude <= magnitude_low;
      pair_index     <= index_low;
      pair_negative  <= value_low[18];
    end
    pair_first <= cand_first;
    pair_last  <= cand_last;
    pair_vlsnr <= cand_vlsnr;
  end

  // ---- Stage 3: running best ------------------------------------------------

  // PLS pairs arrive as indexes j and 32 + j, so a later pair can hold the
  // smaller index of a tie, and the index is compared as well.
  logic [18:0] best_magnitude;
  logic [5:0]  best_index;
  logic        best_negative;
  logic        pair_better;
  logic        best_done;
  logic        best_vlsnr;

  assign pair_better = (pair_magnitude > best_magnitude)
                     | ((pair_magnitude == best_magnitude) & (pair_index < best_index));

  always_ff @(posedge clk) begin
    if (pair_valid & (pair_first | pair_better)) begin
      best_magnitude <= pair_magnitude;
      best_index     <= pair_index;
      best_negative  <= pair_negative;
    end
    best_vlsnr <= pair_vlsnr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      pair_valid <= 1'b0;
      best_done  <= 1'b0;
    end else if (flush) begin
      cand_valid <= 1'b0;
      pair_valid <= 1'b0;
      best_done  <= 1'b0;
    end else begin
      cand_valid <= scan_active;
      pair_valid <= cand_valid;
      best_done  <= pair_valid & pair_last;
    end
  end

  // ---- Results --------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pls_result   <= '0;
      vlsnr_result <= '0;
      conf_result  <= '0;
    end else if (best_done & best_vlsnr) begin
      vlsnr_result <= {best_negative, best_index[4:0]};
      if (best_magnitude[18:16] != 3'd0) begin
        conf_result <= 8'd255;
      end else begin
        conf_result <= best_magnitude[15:8];
      end
    end else if (best_done) begin
      pls_result <= {best_index[5], best_negative, best_index[4:0]};
    end
  end

endmodule
