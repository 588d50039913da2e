// ==========================================================================
// hdc_accum.sv  Header sums, raw header and loop SRAM access, gated stages
// ==========================================================================

module hdc_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        frame_start,
  input  logic        hsym_valid,
  input  logic [9:0]  hsym_h,
  input  logic [7:0]  hsym_i,
  input  logic [7:0]  hsym_q,
  input  logic [4:0]  hdr_weight,
  input  logic        cmd_clear_sums,
  output logic        header_written,
  input  logic        loop_busy,
  input  logic        loop_rd_en,
  input  logic [8:0]  loop_rd_word,
  output logic        sum0_en,
  output logic        sum0_we,
  output logic [7:0]  sum0_addr,
  output logic [47:0] sum0_din,
  input  logic [47:0] sum0_q,
  output logic        sum1_en,
  output logic        sum1_we,
  output logic [7:0]  sum1_addr,
  output logic [47:0] sum1_din,
  input  logic [47:0] sum1_q,
  output logic        raw0_en,
  output logic        raw0_we,
  output logic [7:0]  raw0_addr,
  output logic [31:0] raw0_din,
  // The loop takes the raw read data straight from the wrappers
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] raw0_q,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        raw1_en,
  output logic        raw1_we,
  output logic [7:0]  raw1_addr,
  output logic [31:0] raw1_din,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] raw1_q
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Both symbols of one SRAM word
  typedef struct packed {
    logic [8:0]  word;
    logic [1:0]  mask;
    logic [15:0] odd;
    logic [15:0] even;
    logic [4:0]  weight;
    logic        fresh;
    logic        last;
  } word_op_t;

  // ---- Fresh flag ---------------------------------------------------------

  logic clear_pending;
  logic fresh_request;
  logic fresh;
  logic frame_head;
  logic frame_tail;

  assign frame_head = hsym_valid & (hsym_h == 10'd0);
  assign frame_tail = hsym_valid & (hsym_h == 10'd989);

  // The flag changes with the header symbols, not with the start of frame,
  // so that symbols of an earlier frame still on their way keep their flag.
  // Every word operation carries the flag it was created with.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      fresh_request <= 1'b0;
      fresh         <= 1'b1;
    end else begin
      if (frame_start) begin
        clear_pending <= cmd_clear_sums;
        fresh_request <= fresh_request | clear_pending;
      end else if (cmd_clear_sums) begin
        clear_pending <= 1'b1;
      end
      if (frame_head) begin
        fresh_request <= 1'b0;
      end
      if (frame_head & fresh_request) begin
        fresh <= 1'b1;
      end else if (frame_tail) begin
        fresh <= 1'b0;
      end
    end
  end

  // ---- Symbol pairing -----------------------------------------------------

  logic [8:0]  hsym_word;
  logic        pend_valid;
  logic [8:0]  pend_word;
  logic [15:0] pend_data;
  logic [4:0]  pend_weight;
  logic        op_new;
  word_op_t    op_in;
  logic        pend_gclk;

  assign hsym_word = 9'((hsym_h + 10'd6) >> 1);

  // An even symbol waits for its partner. One that is still waiting when the
  // next even symbol arrives belongs to a cut frame and is written alone.
  always_comb begin
    op_new = hsym_valid & (hsym_h[0] | pend_valid);
    if (hsym_h[0]) begin
      op_in.word   = hsym_word;
      op_in.mask   = {1'b1, pend_valid};
      op_in.odd    = {hsym_q, hsym_i};
      op_in.even   = pend_data;
      op_in.weight = hdr_weight;
      op_in.last   = frame_tail;
    end else begin
      op_in.word   = pend_word;
      op_in.mask   = 2'b01;
      op_in.odd    = '0;
      op_in.even   = pend_data;
      op_in.weight = pend_weight;
      op_in.last   = 1'b0;
    end
    op_in.fresh = fresh;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else if (hsym_valid) begin
      pend_valid <= !hsym_h[0];
    end
  end

  // Pending symbol, clocked by its own load condition
  hdc_clock_gate u_gate_pend (
    .clk     (clk),
    .en      (hsym_valid & !hsym_h[0]),
    .test_en (test_en),
    .gclk    (pend_gclk)
  );

  always_ff @(posedge pend_gclk) begin
    pend_word   <= hsym_word;
    pend_data   <= {hsym_q, hsym_i};
    pend_weight <= hdr_weight;
  end

  // ---- Issue queue --------------------------------------------------------

  // An operation waits while its bank is being written, so that a read never
  // meets a write on one bank. Two words in flight are always different,
  // because one frame writes each word once and a frame's first words follow
  // the last word of the frame before by far more than the three cycles of a
  // read-modify-write.
  word_op_t    queue [2];
  logic        queue_valid [2];
  logic        s3_valid;
  logic        s3_last;
  logic [8:0]  s3_word;
  logic [47:0] s3_data;
  word_op_t    head;
  logic        head_valid;
  logic        bank_busy;
  logic        issue;
  logic        queue_gclk;

  // Issue on arrival unless older operations wait
  assign head       = queue_valid[0] ? queue[0] : op_in;
  assign head_valid = queue_valid[0] | op_new;
  assign bank_busy  = s3_valid & (s3_word[0] == head.word[0]);
  assign issue      = head_valid & !bank_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else begin
      if (!queue_valid[0]) begin
        queue_valid[0] <= op_new & !issue;
      end else if (issue) begin
        queue_valid[0] <= queue_valid[1] | op_new;
        queue_valid[1] <= queue_valid[1] & op_new;
      end else if (op_new) begin
        queue_valid[1] <= 1'b1;
      end
    end
  end

  // The queue takes an edge only with an operation at its head. An empty
  // queue keeps its stale entry, which is read only once its valid bit is
  // set, and that takes a new operation, which opens the gate.
  hdc_clock_gate u_gate_queue (
    .clk     (clk),
    .en      (head_valid),
    .test_en (test_en),
    .gclk    (queue_gclk)
  );

  always_ff @(posedge queue_gclk) begin
    if (!queue_valid[0]) begin
      queue[0] <= op_in;
    end else if (issue) begin
      queue[0] <= queue_valid[1] ? queue[1] : op_in;
      queue[1] <= op_in;
    end else if (op_new) begin
      queue[1] <= op_in;
    end
  end

  // ---- Read-modify-write --------------------------------------------------

  // The product w * S is registered when the read data arrives, and the sum
  // with x and the saturation feed the SRAM input in the write cycle, where
  // the macro's setup time is negative. A half that the operation leaves
  // alone takes w = 16 and x = 0, which writes S back unchanged.
  function automatic logic [11:0] saturate(input logic signed [15:0] product,
                                           input logic signed [7:0] x);
    logic signed [12:0] total;
    total = 13'(product >>> 4) + 13'(x);
    if (total > 13'sd2047) begin
      return 12'd2047;
    end else if (total < -13'sd2047) begin
      return 12'h801;
    end else begin
      return total[11:0];
    end
  endfunction

  word_op_t           s1;
  word_op_t           s2;
  logic               s1_valid;
  logic               s2_valid;
  logic [47:0]        old_word;
  logic [4:0]         half_weight [2];
  logic signed [15:0] s3_product [4];
  logic signed [7:0]  s3_x [4];
  logic [3:1]         stage_load;
  logic [3:1]         stage_gclk;

  assign half_weight[0] = s2.mask[0] ? s2.weight : 5'd16;
  assign half_weight[1] = s2.mask[1] ? s2.weight : 5'd16;

  // Fresh sums are written without reading them
  assign old_word = s2.fresh ? 48'd0 : (s2.word[0] ? sum1_q : sum0_q);

  // A start of frame just before the last sum write belongs to the next
  // frame, which follows the header within a few samples. The loop is then
  // not started, so that it never holds the SRAMs while that frame's header
  // arrives. Fifteen cycles cover the path from the last header sample.
  logic [3:0] since_start;
  logic       start_recent;

  assign start_recent = frame_start | (since_start != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= '0;
    end else if (frame_start) begin
      since_start <= 4'd15;
    end else if (since_start != 4'd0) begin
      since_start <= since_start - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid       <= 1'b0;
      s2_valid       <= 1'b0;
      s3_valid       <= 1'b0;
      s3_last        <= 1'b0;
      header_written <= 1'b0;
    end else begin
      s1_valid       <= issue;
      s2_valid       <= s1_valid;
      s3_valid       <= s2_valid;
      s3_last        <= s2_valid & s2.last;
      header_written <= s3_valid & s3_last & !start_recent;
    end
  end

  // Each stage takes an edge only when the stage before it holds an
  // operation, which happens during a header alone. Nothing reads a stage
  // without its valid bit, and the valid bits run on the free clock.
  assign stage_load = {s2_valid, s1_valid, issue};

  for (genvar k = 1; k <= 3; k++) begin : g_gate
    hdc_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_load[k]),
      .test_en (test_en),
      .gclk    (stage_gclk[k])
    );
  end

  always_ff @(posedge stage_gclk[1]) begin
    s1 <= head;
  end

  always_ff @(posedge stage_gclk[2]) begin
    s2 <= s1;
  end

  always_ff @(posedge stage_gclk[3]) begin
    s3_word <= s2.word;
    for (int k = 0; k < 4; k++) begin
      s3_product[k] <= $signed({1'b0, half_weight[k / 2]}) * $signed(old_word[12*k +: 12]);
    end
    s3_x[0] <= s2.mask[0] ? s2.even[7:0] : 8'd0;
    s3_x[1] <= s2.mask[0] ? s2.even[15:8] : 8'd0;
    s3_x[2] <= s2.mask[1] ? s2.odd[7:0] : 8'd0;
    s3_x[3] <= s2.mask[1] ? s2.odd[15:8] : 8'd0;
  end

  for (genvar k = 0; k < 4; k++) begin : g_sum
    assign s3_data[12*k +: 12] = saturate(s3_product[k], s3_x[k]);
  end

  // ---- SRAM ports ---------------------------------------------------------

  logic       issue_read;
  logic [7:0] issue_addr;
  logic [7:0] loop_addr;

  assign issue_read = issue & !head.fresh;
  assign issue_addr = head.word[8:1];
  assign loop_addr  = loop_rd_word[8:1];

  // Raw words are written when the operation issues, sums when it retires
  always_comb begin
    if (loop_busy) begin
      sum0_en   = loop_rd_en & !loop_rd_word[0];
      sum1_en   = loop_rd_en & loop_rd_word[0];
      sum0_we   = 1'b0;
      sum1_we   = 1'b0;
      sum0_addr = loop_addr;
      sum1_addr = loop_addr;
      raw0_en   = loop_rd_en & !loop_rd_word[0];
      raw1_en   = loop_rd_en & loop_rd_word[0];
      raw0_we   = 1'b0;
      raw1_we   = 1'b0;
      raw0_addr = loop_addr;
      raw1_addr = loop_addr;
    end else begin
      sum0_we   = s3_valid & !s3_word[0];
      sum1_we   = s3_valid & s3_word[0];
      sum0_en   = sum0_we | (issue_read & !head.word[0]);
      sum1_en   = sum1_we | (issue_read & head.word[0]);
      sum0_addr = sum0_we ? s3_word[8:1] : issue_addr;
      sum1_addr = sum1_we ? s3_word[8:1] : issue_addr;
      raw0_en   = issue & !head.word[0];
      raw1_en   = issue & head.word[0];
      raw0_we   = raw0_en;
      raw1_we   = raw1_en;
      raw0_addr = issue_addr;
      raw1_addr = issue_addr;
    end
  end

  assign sum0_din = s3_data;
  assign sum1_din = s3_data;
  assign raw0_din = {head.odd, head.even};
  assign raw1_din = {head.odd, head.even};

endmodule
