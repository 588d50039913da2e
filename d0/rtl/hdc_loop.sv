// ==========================================================================
// hdc_loop.sv  Decode loop: derotation, transform, block phases, decisions
// ==========================================================================

module hdc_loop #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               header_written,
  input  logic               frame_start,
  input  logic        [11:0] theta_ref,
  output logic               loop_busy,
  output logic               loop_rd_en,
  output logic        [8:0]  loop_rd_word,
  input  logic        [47:0] sum0_q,
  input  logic        [47:0] sum1_q,
  input  logic        [31:0] raw0_q,
  input  logic        [31:0] raw1_q,
  output logic               dec_load,
  output logic               dec_last,
  output logic        [6:0]  dec_pls,
  output logic        [5:0]  dec_vlsnr,
  output logic        [7:0]  dec_conf,
  output logic               dec_change_evt,
  output logic        [11:0] phi_hdr,
  output logic               loop_end_evt,
  output logic        [3:0]  loop_iters,
  output logic               loop_abort_evt,
  output logic               fill_evt,
  output logic        [7:0]  fill_cycles,
  input  logic               pilot_atan_valid,
  input  logic signed [13:0] pilot_atan_x,
  input  logic signed [13:0] pilot_atan_y,
  output logic               pilot_atan_done,
  output logic        [11:0] atan_phase
);

  localparam int ITER        = (LANES == 4) ? 5 : 3;
  localparam int LANE_BITS   = $clog2(LANES);
  localparam int SLOT_BITS   = 10 - LANE_BITS;
  localparam int POS_BITS    = 5 - LANE_BITS;
  localparam int RAW_DEPTH   = 32 + 6 * LANES;
  localparam int COEF_DEPTH  = 3;
  localparam int HALF_WIDTH  = 9 + LANE_BITS;

  localparam logic [SLOT_BITS-1:0] LAST_SLOT  = '1;
  localparam logic [POS_BITS-1:0]  LAST_POS   = '1;
  localparam logic [4:0]           LAST_BLOCK = 5'd31;
  localparam logic [4:0]           HDR_BLOCK  = 5'd30;

  // SOF symbols on block 0 positions 6 to 31, bit (31 - k) for position k
  localparam logic [31:0] SOF_CODE = 32'h018D_2E82;

  function automatic logic unused_address(input logic [SLOT_BITS-1:0] slot, input int lane);
    logic [9:0] address;
    address = 10'(slot * LANES + lane);
    return (address < 10'd6) | (address >= 10'd996);
  endfunction

  // ---- Control --------------------------------------------------------------

  logic                 reading;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 first_iteration;
  logic [3:0]           iterations_done;
  logic                 start;
  logic                 abort;
  logic                 phase_write;
  logic                 last_phase_write;
  logic                 last_iteration;
  logic [4:0]           atan_block;

  assign start            = header_written & ~loop_busy & ~frame_start;
  assign abort            = frame_start & loop_busy;
  assign last_phase_write = phase_write & (atan_block == LAST_BLOCK);
  assign last_iteration   = iterations_done == 4'(ITER - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_busy       <= 1'b0;
      reading         <= 1'b0;
      read_slot       <= '0;
      first_iteration <= 1'b0;
      iterations_done <= '0;
    end else if (abort) begin
      loop_busy <= 1'b0;
      reading   <= 1'b0;
    end else if (start) begin
      loop_busy       <= 1'b1;
      reading         <= 1'b1;
      read_slot       <= '0;
      first_iteration <= 1'b1;
      iterations_done <= '0;
    end else begin
      if (reading) begin
        read_slot <= read_slot + 1'b1;
        if (read_slot == LAST_SLOT) begin
          reading <= 1'b0;
        end
      end
      if (last_phase_write) begin
        iterations_done <= iterations_done + 4'd1;
        if (last_iteration) begin
          loop_busy <= 1'b0;
        end else begin
          reading         <= 1'b1;
          read_slot       <= '0;
          first_iteration <= 1'b0;
        end
      end
    end
  end

  assign loop_rd_en   = reading;
  assign loop_rd_word = 9'(read_slot) << (LANE_BITS - 1);

  // ---- Events and header decision -------------------------------------------

  logic [6:0]  pls_result;
  logic [5:0]  vlsnr_result;
  logic [7:0]  conf_result;
  logic [11:0] phase_table [32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_load       <= 1'b0;
      dec_last       <= 1'b0;
      loop_end_evt   <= 1'b0;
      loop_abort_evt <= 1'b0;
      loop_iters     <= '0;
    end else begin
      dec_load       <= last_phase_write & ~frame_start;
      dec_last       <= last_phase_write & ~frame_start & last_iteration;
      loop_end_evt   <= abort | (last_phase_write & last_iteration);
      loop_abort_evt <= abort;
      if (abort) begin
        loop_iters <= iterations_done;
      end else if (last_phase_write & last_iteration) begin
        loop_iters <= 4'(ITER);
      end
    end
  end

  // The decision register loads once an iteration; dec_load is its enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_pls   <= '0;
      dec_vlsnr <= '0;
      dec_conf  <= '0;
      phi_hdr   <= '0;
    end else if (dec_load) begin
      dec_pls   <= pls_result;
      dec_vlsnr <= vlsnr_result;
      dec_conf  <= conf_result;
      phi_hdr   <= theta_ref + phase_table[HDR_BLOCK];
    end
  end

  // The last load compares the new PLS and VL-SNR fields with the previous
  // iteration's. The confidence is left out.
  assign dec_change_evt = dec_load & dec_last & ({pls_result, vlsnr_result} != {dec_pls, dec_vlsnr});

  // ---- Slot pipeline --------------------------------------------------------

  // Stages after the address cycle: 1 SRAM, 2 read data, 3 products,
  // 4 demapped values, 5 lane transform, 6 block transform.
  logic [5:1]           slot_valid;
  logic [SLOT_BITS-1:0] slot_pipe [2:5];
  logic [SLOT_BITS-1:0] read_slot_d;
  logic                 busy_gclk;

  // The slot pipeline, its data from the coefficients to the lane transform
  // and the raw block line take edges only while the loop is busy. A stage
  // that its valid bit marks was loaded while the loop was busy, since the
  // loop stays busy until its last phase write, long after the pipeline has
  // drained. The valid bits run on the free clock. The raw block line reads
  // the slot address in every busy cycle, valid or not, but when a block is
  // taken, positions 0 to 31 hold that block's symbols alone.
  hdc_clock_gate u_gate_busy (
    .clk     (clk),
    .en      (loop_busy),
    .test_en (test_en),
    .gclk    (busy_gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (abort) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[4:1], reading};
    end
  end

  always_ff @(posedge busy_gclk) begin
    read_slot_d  <= read_slot;
    slot_pipe[2] <= read_slot_d;
    slot_pipe[3] <= slot_pipe[2];
    slot_pipe[4] <= slot_pipe[3];
    slot_pipe[5] <= slot_pipe[4];
  end

  // ---- Coefficients ---------------------------------------------------------

  logic        [11:0] block_phase;
  logic signed [11:0] cos_next;
  logic signed [11:0] sin_next;
  logic signed [11:0] coef_cos;
  logic signed [11:0] coef_sin;

  always_ff @(posedge busy_gclk) begin
    if (first_iteration) begin
      block_phase <= '0;
    end else begin
      block_phase <= phase_table[read_slot[SLOT_BITS-1:POS_BITS]];
    end
    coef_cos <= cos_next;
    coef_sin <= sin_next;
  end

  hdc_sincos u_sincos (
    .phase (block_phase),
    .cos_v (cos_next),
    .sin_v (sin_next)
  );

  // ---- Lane data ------------------------------------------------------------

  logic [LANES*24-1:0] sum_word;
  logic [LANES*16-1:0] raw_word;

  if (LANES == 4) begin : g_both_banks
    assign sum_word = {sum1_q, sum0_q};
    assign raw_word = {raw1_q, raw0_q};
  end else begin : g_one_bank
    assign sum_word = slot_pipe[2][0] ? sum1_q : sum0_q;
    assign raw_word = slot_pipe[2][0] ? raw1_q : raw0_q;
  end

  // ---- Derotation and demapping ---------------------------------------------

  logic signed [23:0] product_i [LANES];
  logic signed [23:0] product_q [LANES];
  logic signed [8:0]  demapped [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [11:0] sum_i;
    logic signed [11:0] sum_q;
    logic signed [23:0] derotated;
    logic signed [10:0] scaled;

    assign sum_i = sum_word[24*lane +: 12];
    assign sum_q = sum_word[24*lane + 12 +: 12];

    always_ff @(posedge busy_gclk) begin
      product_i[lane] <= sum_i * coef_cos;
      product_q[lane] <= sum_q * coef_sin;
    end

    // The shift by 13 is the derotation's 10 and the demapper's 3.
    assign derotated = product_i[lane] + product_q[lane] + 24'sd512;
    assign scaled    = 11'(derotated >>> 13);

    always_ff @(posedge busy_gclk) begin
      if (unused_address(slot_pipe[3], lane)) begin
        demapped[lane] <= '0;
      end else if (scaled > 11'sd255) begin
        demapped[lane] <= 9'sd255;
      end else if (scaled < -11'sd255) begin
        demapped[lane] <= -9'sd255;
      end else begin
        demapped[lane] <= 9'(scaled);
      end
    end
  end

  // ---- Transform ------------------------------------------------------------

  // The lanes of one cycle share the upper index bits, so a small transform
  // across the lanes comes first, and each of the 32 sums then adds one of
  // its outputs with a sign from the block position.
  logic signed [HALF_WIDTH-1:0] lane_sum [LANES];
  logic signed [HALF_WIDTH-1:0] lane_transform [LANES];
  logic [POS_BITS-1:0]          position;
  logic                         transform_gclk;
  logic [31:0][13:0]            transform;
  logic                         block_done;
  logic [4:0]                   done_block;

  always_comb begin
    for (int u = 0; u < LANES; u++) begin
      lane_sum[u] = '0;
      for (int l = 0; l < LANES; l++) begin
        if ($countones(u & l) % 2 == 1) begin
          lane_sum[u] = lane_sum[u] - HALF_WIDTH'(demapped[l]);
        end else begin
          lane_sum[u] = lane_sum[u] + HALF_WIDTH'(demapped[l]);
        end
      end
    end
  end

  always_ff @(posedge busy_gclk) begin
    lane_transform <= lane_sum;
  end

  assign position = slot_pipe[5][POS_BITS-1:0];

  hdc_clock_gate u_gate_transform (
    .clk     (clk),
    .en      (slot_valid[5]),
    .test_en (test_en),
    .gclk    (transform_gclk)
  );

  always_ff @(posedge transform_gclk) begin
    for (int j = 0; j < 32; j++) begin
      logic signed [13:0] term;
      term = 14'(lane_transform[j % LANES]);
      if ($countones(POS_BITS'(j >> LANE_BITS) & position) % 2 == 1) begin
        term = -term;
      end
      if (position == '0) begin
        transform[j] <= term;
      end else begin
        transform[j] <= $signed(transform[j]) + term;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
    end else begin
      block_done <= slot_valid[5] & (position == LAST_POS) & ~abort;
    end
  end

  always_ff @(posedge busy_gclk) begin
    done_block <= slot_pipe[5][SLOT_BITS-1:POS_BITS];
  end

  // ---- Maximum search and decisions -----------------------------------------

  logic       best_valid;
  logic [4:0] best_block;
  logic [4:0] best_index;
  logic       best_negative;

  hdc_loop_max u_max (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .flush        (abort),
    .in_valid     (block_done),
    .in_block     (done_block),
    .transform    (transform),
    .out_valid    (best_valid),
    .out_block    (best_block),
    .out_index    (best_index),
    .out_negative (best_negative)
  );

  hdc_loop_decide u_decide (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .flush        (abort),
    .block_done   (block_done),
    .done_block   (done_block),
    .transform    (transform),
    .pls_result   (pls_result),
    .vlsnr_result (vlsnr_result),
    .conf_result  (conf_result)
  );

  // ---- Raw block line -------------------------------------------------------

  // The raw symbols shift in with their sums and are taken six cycles after
  // a block's last symbol, so that position k of the line is symbol k of the
  // block that the maximum search has just decided.
  logic [RAW_DEPTH-1:0][15:0] raw_line;

  always_ff @(posedge busy_gclk) begin
    raw_line[RAW_DEPTH-LANES-1:0] <= raw_line[RAW_DEPTH-1:LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      if (unused_address(slot_pipe[2], lane)) begin
        raw_line[RAW_DEPTH-LANES+lane] <= '0;
      end else begin
        raw_line[RAW_DEPTH-LANES+lane] <= raw_word[16*lane +: 16];
      end
    end
  end

  // ---- Remodulation and correlation -----------------------------------------

  logic        [31:0] negate;
  logic signed [9:0]  partial_i [8];
  logic signed [9:0]  partial_q [8];
  logic               partial_valid;
  logic        [4:0]  partial_block;
  logic signed [13:0] corr_i;
  logic signed [13:0] corr_q;
  logic               corr_valid;
  logic        [4:0]  corr_block;
  logic               partial_gclk;
  logic               corr_gclk;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      if (best_block == 5'd0) begin
        negate[k] = SOF_CODE[31-k];
      end else if (best_block == LAST_BLOCK) begin
        negate[k] = 1'b0;
      end else begin
        negate[k] = best_negative ^ ($countones(best_index & 5'(k)) % 2 == 1);
      end
    end
  end

  // The partial sums take an edge only with a decided block, and the
  // correlation only with its partial sums, once in 16 cycles while the loop
  // reads. Their valid bits run on the free clock.
  hdc_clock_gate u_gate_partial (
    .clk     (clk),
    .en      (best_valid),
    .test_en (test_en),
    .gclk    (partial_gclk)
  );

  hdc_clock_gate u_gate_corr (
    .clk     (clk),
    .en      (partial_valid),
    .test_en (test_en),
    .gclk    (corr_gclk)
  );

  always_ff @(posedge partial_gclk) begin
    for (int g = 0; g < 8; g++) begin
      logic signed [9:0] group_i;
      logic signed [9:0] group_q;
      group_i = '0;
      group_q = '0;
      for (int k = 4 * g; k < 4 * g + 4; k++) begin
        if (negate[k]) begin
          group_i = group_i - 10'($signed(raw_line[k][7:0]));
          group_q = group_q - 10'($signed(raw_line[k][15:8]));
        end else begin
          group_i = group_i + 10'($signed(raw_line[k][7:0]));
          group_q = group_q + 10'($signed(raw_line[k][15:8]));
        end
      end
      partial_i[g] <= group_i;
      partial_q[g] <= group_q;
    end
    partial_block <= best_block;
  end

  always_ff @(posedge corr_gclk) begin
    logic signed [13:0] total_i;
    logic signed [13:0] total_q;
    total_i = '0;
    total_q = '0;
    for (int g = 0; g < 8; g++) begin
      total_i = total_i + 14'(partial_i[g]);
      total_q = total_q + 14'(partial_q[g]);
    end
    corr_i     <= total_i;
    corr_q     <= total_q;
    corr_block <= partial_block;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      corr_valid    <= 1'b0;
    end else if (abort) begin
      partial_valid <= 1'b0;
      corr_valid    <= 1'b0;
    end else begin
      partial_valid <= best_valid;
      corr_valid    <= partial_valid;
    end
  end

  // ---- Shared arctangent ----------------------------------------------------

  // The re-estimator starts a pilot block only while the loop is idle, and
  // its request comes at most 16 cycles later, before the loop's first one,
  // so the two requests never meet. Results come back in request order, and
  // a two-entry queue of owners tells them apart after an abort.
  logic               atan_in_valid;
  logic signed [13:0] atan_in_x;
  logic signed [13:0] atan_in_y;
  logic               atan_out_valid;
  logic [1:0]         owner_count;
  logic [1:0]         owner_pilot;
  logic               owner_next;

  always_comb begin
    if (corr_valid) begin
      atan_in_x = corr_i;
      atan_in_y = corr_q;
    end else begin
      atan_in_x = pilot_atan_x;
      atan_in_y = pilot_atan_y;
    end
  end

  assign atan_in_valid = corr_valid | pilot_atan_valid;
  assign owner_next    = ~corr_valid;

  hdc_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (atan_in_valid),
    .in_x      (atan_in_x),
    .in_y      (atan_in_y),
    .out_valid (atan_out_valid),
    .out_phase (atan_phase)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_count <= '0;
      owner_pilot <= '0;
    end else begin
      case ({atan_in_valid, atan_out_valid})
        2'b10: begin
          owner_pilot[owner_count[0]] <= owner_next;
          owner_count                 <= owner_count + 2'd1;
        end
        2'b01: begin
          owner_pilot[0] <= owner_pilot[1];
          owner_count    <= owner_count - 2'd1;
        end
        2'b11: begin
          if (owner_count == 2'd1) begin
            owner_pilot[0] <= owner_next;
          end else begin
            owner_pilot[0] <= owner_pilot[1];
            owner_pilot[1] <= owner_next;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign pilot_atan_done = atan_out_valid & owner_pilot[0];
  assign phase_write     = atan_out_valid & ~owner_pilot[0] & loop_busy;

  always_ff @(posedge clk) begin
    if (corr_valid) begin
      atan_block <= corr_block;
    end
  end

  // ---- Block phase table ----------------------------------------------------

  for (genvar entry = 0; entry < 32; entry++) begin : g_phase
    logic        entry_gclk;
    logic [11:0] entry_phase;

    hdc_clock_gate u_gate_phase (
      .clk     (clk),
      .en      (phase_write & (atan_block == 5'(entry))),
      .test_en (test_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_phase <= atan_phase;
    end

    assign phase_table[entry] = entry_phase;
  end

  // ---- Fill measurement -----------------------------------------------------

  // Counted from block 0's first read to its phase write, plus the table
  // entry, block phase and coefficient registers on the way back.
  logic       filling;
  logic [7:0] fill_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling     <= 1'b0;
      fill_count  <= '0;
      fill_evt    <= 1'b0;
      fill_cycles <= '0;
    end else begin
      fill_evt <= 1'b0;
      if (abort) begin
        filling <= 1'b0;
      end else if (start | (last_phase_write & ~last_iteration)) begin
        filling    <= 1'b1;
        fill_count <= '0;
      end else if (filling) begin
        fill_count <= fill_count + 8'd1;
        if (phase_write & (atan_block == 5'd0)) begin
          filling     <= 1'b0;
          fill_evt    <= 1'b1;
          fill_cycles <= fill_count + 8'(COEF_DEPTH);
        end
      end
    end
  end

endmodule
