// ==========================================================================
// hdc_delay.sv  Payload delay line on one SRAM, layout queue
// ==========================================================================

module hdc_delay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [7:0]  slot_i,
  input  logic [7:0]  slot_q,
  input  logic        q_push,
  input  logic [15:0] q_pay_len,
  input  logic [10:0] q_seg_len,
  input  logic        q_pilots,
  input  logic [5:0]  q_first_seq,
  input  logic [17:0] q_recip,
  input  logic        q_pop,
  output logic [7:0]  out_i,
  output logic [7:0]  out_q,
  output logic        head_valid,
  output logic [15:0] head_pay_len,
  output logic [10:0] head_seg_len,
  output logic        head_pilots,
  output logic [5:0]  head_first_seq,
  output logic [17:0] head_recip,
  output logic        line_rd_en,
  output logic        line_wr_en,
  output logic [8:0]  line_addr,
  output logic [63:0] line_din,
  input  logic [63:0] line_q
);

  // Word k holds the slots of cycles 4k to 4k + 3. It is read in cycle
  // 4(k + READ_BEHIND) + 3 and written a cycle after its last slot, in cycle
  // 4k + 4, so that a read never falls on a write. A slot written in cycle t
  // is on out_i and out_q in cycle t + DELAY.
  localparam int READ_BEHIND = 471;
  localparam int DELAY       = 4 * READ_BEHIND + 6;

  // ---- Ring counter -------------------------------------------------------

  logic [10:0] cycle;
  logic        primed;

  // Words read before the first write after reset hold no slots. The slot
  // written in the first cycle after reset leaves at DELAY.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle  <= '0;
      primed <= 1'b0;
    end else begin
      cycle <= cycle + 11'd1;
      if (cycle == 11'(DELAY - 2)) begin
        primed <= 1'b1;
      end
    end
  end

  // ---- Write side ---------------------------------------------------------

  logic [63:0] gather;
  logic [8:0]  write_word;

  assign write_word = cycle[10:2] - 9'd1;

  always_ff @(posedge clk) begin
    case (cycle[1:0])
      2'd0:    gather[15:0]  <= {slot_q, slot_i};
      2'd1:    gather[31:16] <= {slot_q, slot_i};
      2'd2:    gather[47:32] <= {slot_q, slot_i};
      default: gather[63:48] <= {slot_q, slot_i};
    endcase
  end

  // ---- Read side ----------------------------------------------------------

  logic [8:0]  read_word;
  logic [1:0]  lane;
  logic [15:0] out_slot;

  // Lane 0 of a word leaves two cycles after its read. The wrapper holds q
  // for the four lanes, until the next read four cycles later.
  assign read_word = cycle[10:2] - 9'(READ_BEHIND);
  assign lane      = cycle[1:0] - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= 8'h80;
      out_q <= 8'h00;
    end else begin
      out_i <= primed ? out_slot[7:0] : 8'h80;
      out_q <= primed ? out_slot[15:8] : 8'h00;
    end
  end

  always_comb begin
    case (lane)
      2'd0:    out_slot = line_q[15:0];
      2'd1:    out_slot = line_q[31:16];
      2'd2:    out_slot = line_q[47:32];
      default: out_slot = line_q[63:48];
    endcase
  end

  // ---- SRAM ports ---------------------------------------------------------

  // Reads in phase 3, writes in phase 0
  assign line_rd_en = (cycle[1:0] == 2'd3);
  assign line_wr_en = (cycle[1:0] == 2'd0);
  assign line_addr  = line_wr_en ? write_word : read_word;
  assign line_din   = gather;

  // ---- Layout queue -------------------------------------------------------

  // A push into a full queue replaces the newest entry and a pop of an empty
  // queue is ignored. Only frames without payload lose their entry that way.
  localparam int ENTRY_BITS = 52;

  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] tail_entry;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [1:0]            fill;
  logic                  head_load;
  logic                  tail_load;
  logic                  head_shift;
  logic                  head_gclk;
  logic                  tail_gclk;

  assign push_entry = {q_pay_len, q_seg_len, q_pilots, q_first_seq, q_recip};
  assign head_shift = q_pop & (fill == 2'd2);
  assign head_load  = head_shift | (q_push & ((fill == 2'd0) | ((fill == 2'd1) & q_pop)));
  assign tail_load  = q_push & (!head_load | head_shift);

  hdc_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (test_en),
    .gclk    (head_gclk)
  );

  hdc_clock_gate u_tail_gate (
    .clk     (clk),
    .en      (tail_load),
    .test_en (test_en),
    .gclk    (tail_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_entry <= head_shift ? tail_entry : push_entry;
  end

  always_ff @(posedge tail_gclk) begin
    tail_entry <= push_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (q_push & !q_pop) begin
      fill <= (fill == 2'd2) ? 2'd2 : fill + 2'd1;
    end else if (q_pop & !q_push) begin
      fill <= (fill == 2'd0) ? 2'd0 : fill - 2'd1;
    end else if (q_pop & q_push & (fill == 2'd0)) begin
      fill <= 2'd1;
    end
  end

  assign head_valid = (fill != 2'd0);
  assign {head_pay_len, head_seg_len, head_pilots, head_first_seq, head_recip} = head_entry;

endmodule
