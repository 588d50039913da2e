// ==========================================================================
// hdc_regs.sv  Core-side shadows, commands, events and statistics
// ==========================================================================

module hdc_regs (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // Layout registers and commit request from the AXI side
  input  logic [15:0] cfg_pay_len,
  input  logic        cfg_pilots,
  input  logic [10:0] cfg_seg_len,
  input  logic [4:0]  cfg_weight,
  input  logic        commit_req,
  output logic        commit_ack,

  // Layout of a frame that starts in this cycle
  input  logic        frame_start,
  output logic [15:0] frm_pay_len,
  output logic        frm_pilots,
  output logic [10:0] frm_seg_len,
  output logic [4:0]  frm_weight,

  // Commands
  input  logic        clear_sums_level,
  input  logic        clear_stats_level,
  output logic        cmd_clear_sums,

  // Events
  input  logic        loop_abort_evt,
  input  logic        phase_late_evt,
  input  logic        frame_cut_evt,
  input  logic        hdr_done_evt,
  output logic [3:0]  event_level,

  // Statistics
  input  logic        loop_end_evt,
  input  logic [3:0]  loop_iters,
  input  logic        fill_evt,
  input  logic [7:0]  fill_cycles,
  output logic [7:0]  fill_max,
  output logic [3:0]  iter_last,
  output logic [3:0]  iter_min,
  output logic [15:0] frames,
  output logic        core_ready
);

  localparam logic [15:0] RESET_PAY_LEN = 16'h0800;
  localparam logic        RESET_PILOTS  = 1'b1;
  localparam logic [10:0] RESET_SEG_LEN = 11'd1440;
  localparam logic [4:0]  RESET_WEIGHT  = 5'd16;

  // ---- Commit ------------------------------------------------------------

  logic        apply;
  logic [15:0] shadow_pay_len;
  logic        shadow_pilots;
  logic [10:0] shadow_seg_len;
  logic [4:0]  shadow_weight;

  assign apply = frame_start & commit_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_pay_len <= RESET_PAY_LEN;
      shadow_pilots  <= RESET_PILOTS;
      shadow_seg_len <= RESET_SEG_LEN;
      shadow_weight  <= RESET_WEIGHT;
    end else if (apply) begin
      shadow_pay_len <= cfg_pay_len;
      shadow_pilots  <= cfg_pilots;
      shadow_seg_len <= cfg_seg_len;
      shadow_weight  <= cfg_weight;
    end
  end

  // The acknowledge is read by the AXI side, so the synchronized reset
  // enters through D. It rises with the copy and falls after the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= commit_req & (commit_ack | frame_start);
    end
  end

  // A commit applied at this start of frame is already in the layout
  assign frm_pay_len = apply ? cfg_pay_len : shadow_pay_len;
  assign frm_pilots  = apply ? cfg_pilots  : shadow_pilots;
  assign frm_seg_len = apply ? cfg_seg_len : shadow_seg_len;
  assign frm_weight  = apply ? cfg_weight  : shadow_weight;

  // ---- Commands ----------------------------------------------------------

  // The previous values reset to 1, so neither reset alone makes an edge
  logic [1:0] command_prev;
  logic       clear_stats;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_prev   <= 2'b11;
      cmd_clear_sums <= 1'b0;
      clear_stats    <= 1'b0;
    end else begin
      command_prev   <= {clear_stats_level, clear_sums_level};
      cmd_clear_sums <= clear_sums_level & ~command_prev[0];
      clear_stats    <= clear_stats_level & ~command_prev[1];
    end
  end

  // ---- Events ------------------------------------------------------------

  // Each pulse becomes a two-cycle level, so the AXI side sees it on one of
  // its edges.
  logic [3:0] event_pulse;
  logic [3:0] event_hold;

  assign event_pulse = {hdr_done_evt, frame_cut_evt, phase_late_evt, loop_abort_evt};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_hold <= 4'd0;
    end else begin
      event_hold <= event_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_level <= 4'd0;
    end else begin
      event_level <= event_pulse | event_hold;
    end
  end

  // ---- Statistics --------------------------------------------------------

  // A clear and an update in one cycle leave the update's value
  logic [7:0] fill_base;
  logic [3:0] iter_base;

  assign fill_base = clear_stats ? 8'd0 : fill_max;
  assign iter_base = clear_stats ? 4'hF : iter_min;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_max <= 8'd0;
    end else if (fill_evt & (fill_cycles > fill_base)) begin
      fill_max <= fill_cycles;
    end else begin
      fill_max <= fill_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iter_min  <= 4'hF;
      iter_last <= 4'd0;
    end else if (loop_end_evt) begin
      iter_min  <= (loop_iters < iter_base) ? loop_iters : iter_base;
      iter_last <= loop_iters;
    end else begin
      iter_min  <= iter_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= 16'd0;
    end else if (frame_start) begin
      frames <= frames + 16'd1;
    end
  end

  // Synchronized reset, registered for the AXI side
  always_ff @(posedge clk) begin
    core_ready <= rst_n;
  end

endmodule
