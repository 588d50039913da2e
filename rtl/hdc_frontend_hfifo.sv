// ==========================================================================
// hdc_frontend_hfifo.sv  Header symbol FIFO and reference derotation
// ==========================================================================

module hdc_frontend_hfifo (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [7:0]         in_i,
  input  logic [7:0]         in_q,
  input  logic               drop,
  input  logic [4:0]         drop_count,
  input  logic               cs_valid,
  input  logic signed [11:0] cs_cos,
  input  logic signed [11:0] cs_sin,
  input  logic [4:0]         cs_weight,
  output logic               hsym_valid,
  output logic [9:0]         hsym_h,
  output logic [7:0]         hsym_i,
  output logic [7:0]         hsym_q,
  output logic [4:0]         hdr_weight
);

  localparam int DEPTH = 48;

  function automatic logic [5:0] advance(input logic [5:0] ptr);
    return (ptr == 6'(DEPTH - 1)) ? 6'd0 : ptr + 6'd1;
  endfunction

  function automatic logic [7:0] sat127(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'd127;
    end else if (value < -11'sd127) begin
      return 8'h81;
    end else begin
      return value[7:0];
    end
  endfunction

  // ---- Storage ------------------------------------------------------------

  logic [16:0] entry [DEPTH];
  logic [5:0]  wr_ptr;
  logic [5:0]  rd_ptr;
  logic [5:0]  base;
  logic [5:0]  count;
  logic [5:0]  wr_slot;
  logic        write;

  // A frame cut inside its SOF sequence never gets a reference phase. Its
  // entries are the newest ones and none has been read, so the write pointer
  // returns to the frame's first entry.
  assign wr_slot = drop ? base : wr_ptr;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        gclk;
    logic [16:0] data;

    hdc_clock_gate u_gate (
      .clk     (clk),
      .en      (write && (wr_slot == 6'(k))),
      .test_en (test_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      data <= {in_first, in_i, in_q};
    end

    assign entry[k] = data;
  end

  // ---- Read side ----------------------------------------------------------

  logic        tq_valid;
  logic        from_fifo;
  logic [16:0] fifo_head;
  logic [16:0] head;
  logic        pop;
  logic        pop_first;
  logic        bypass;

  always_comb begin
    fifo_head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      fifo_head = fifo_head | ((rd_ptr == 6'(k)) ? entry[k] : 17'd0);
    end
  end

  // The first symbol of a frame waits for that frame's rotation. A symbol
  // that finds the buffer empty and may leave passes it in the same cycle.
  assign from_fifo = (count != 6'd0);
  assign head      = from_fifo ? fifo_head : {in_first, in_i, in_q};
  assign pop       = (from_fifo | in_valid) & (!head[16] | tq_valid);
  assign pop_first = pop & head[16];
  assign bypass    = pop & !from_fifo;
  assign write     = in_valid & !bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      base   <= '0;
      count  <= '0;
    end else begin
      if (write) begin
        wr_ptr <= advance(wr_slot);
      end else begin
        wr_ptr <= wr_slot;
      end
      if (in_valid & in_first) begin
        base <= wr_slot;
      end
      if (pop & from_fifo) begin
        rd_ptr <= advance(rd_ptr);
      end
      count <= count - (drop ? 6'(drop_count) : 6'd0) + 6'(write) - 6'(pop & from_fifo);
    end
  end

  // ---- Frame rotations ----------------------------------------------------

  logic signed [11:0] tq_cos;
  logic signed [11:0] tq_sin;
  logic [4:0]         tq_weight;
  logic signed [11:0] cur_cos;
  logic signed [11:0] cur_sin;
  logic [4:0]         cur_weight;
  logic               tq_gclk;
  logic               cur_gclk;

  hdc_clock_gate u_tq_gate (
    .clk     (clk),
    .en      (cs_valid),
    .test_en (test_en),
    .gclk    (tq_gclk)
  );

  hdc_clock_gate u_cur_gate (
    .clk     (clk),
    .en      (pop_first),
    .test_en (test_en),
    .gclk    (cur_gclk)
  );

  always_ff @(posedge tq_gclk) begin
    tq_cos    <= cs_cos;
    tq_sin    <= cs_sin;
    tq_weight <= cs_weight;
  end

  always_ff @(posedge cur_gclk) begin
    cur_cos    <= tq_cos;
    cur_sin    <= tq_sin;
    cur_weight <= tq_weight;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tq_valid <= 1'b0;
    end else begin
      tq_valid <= cs_valid | (tq_valid & !pop_first);
    end
  end

  // ---- Derotation ---------------------------------------------------------

  logic                     r0_valid;
  logic                     r0_first;
  logic signed [7:0]        r0_i;
  logic signed [7:0]        r0_q;
  logic                     r1_valid;
  logic                     r1_first;
  logic signed [19:0]       r1_ic;
  logic signed [19:0]       r1_qs;
  logic signed [19:0]       r1_qc;
  logic signed [19:0]       r1_is;
  logic signed [10:0]       rot_i;
  logic signed [10:0]       rot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r0_first <= 1'b0;
      r1_valid <= 1'b0;
      r1_first <= 1'b0;
    end else begin
      r0_valid <= pop;
      r0_first <= head[16];
      r1_valid <= r0_valid;
      r1_first <= r0_first;
    end
  end

  always_ff @(posedge clk) begin
    r0_i  <= head[15:8];
    r0_q  <= head[7:0];
    r1_ic <= r0_i * cur_cos;
    r1_qs <= r0_q * cur_sin;
    r1_qc <= r0_q * cur_cos;
    r1_is <= r0_i * cur_sin;
  end

  assign rot_i = 11'((21'(r1_ic) + 21'(r1_qs) + 21'sd512) >>> 10);
  assign rot_q = 11'((21'(r1_qc) - 21'(r1_is) + 21'sd512) >>> 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hsym_valid <= 1'b0;
      hsym_h     <= '0;
      hsym_i     <= '0;
      hsym_q     <= '0;
      hdr_weight <= '0;
    end else begin
      hsym_valid <= r1_valid;
      if (r1_valid) begin
        hsym_h <= r1_first ? 10'd0 : hsym_h + 10'd1;
        hsym_i <= sat127(rot_i);
        hsym_q <= sat127(rot_q);
      end
      if (r1_valid & r1_first) begin
        hdr_weight <= cur_weight;
      end
    end
  end

endmodule
