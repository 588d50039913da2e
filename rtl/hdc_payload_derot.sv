// ==========================================================================
// hdc_payload_derot.sv  Payload segments, phase interpolation, symbols out
// ==========================================================================

module hdc_payload_derot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [7:0]  slot_i,
  input  logic [7:0]  slot_q,
  input  logic        head_valid,
  input  logic [15:0] head_pay_len,
  input  logic [10:0] head_seg_len,
  input  logic        head_pilots,
  input  logic [5:0]  head_first_seq,
  input  logic [17:0] head_recip,
  output logic        q_pop,
  input  logic [11:0] phi_hdr,
  output logic [3:0]  pt_rd_idx,
  input  logic [5:0]  pt_rd_tag,
  input  logic        pt_rd_valid,
  input  logic [11:0] pt_rd_phase,
  output logic [7:0]  sym_i,
  output logic [7:0]  sym_q,
  output logic        sym_valid,
  output logic        sym_sof,
  output logic        sym_eof,
  output logic        phase_late_evt
);

  function automatic logic [7:0] sat127(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'd127;
    end else if (value < -11'sd127) begin
      return 8'h81;
    end else begin
      return value[7:0];
    end
  endfunction

  typedef struct packed {
    logic       valid;
    logic       sof;
    logic       eof;
    logic       first;
    logic [7:0] i;
    logic [7:0] q;
  } symbol_t;

  // ---- Frame layout -------------------------------------------------------

  logic        marker;
  logic        payload;
  logic        act_gclk;
  logic [15:0] act_pay_len;
  logic [10:0] act_seg_len;
  logic        act_pilots;
  logic [5:0]  act_first_seq;
  logic [17:0] act_recip;
  logic [15:0] lay_pay_len;
  logic [10:0] lay_seg_len;
  logic [5:0]  lay_first_seq;
  logic        in_frame;

  assign marker  = (slot_i == 8'h80) & (slot_q == 8'h01);
  assign payload = (slot_i != 8'h80) & in_frame;
  assign q_pop   = marker;

  hdc_clock_gate u_act_gate (
    .clk     (clk),
    .en      (marker & head_valid),
    .test_en (test_en),
    .gclk    (act_gclk)
  );

  always_ff @(posedge act_gclk) begin
    act_pay_len   <= head_pay_len;
    act_seg_len   <= head_seg_len;
    act_pilots    <= head_pilots;
    act_first_seq <= head_first_seq;
    act_recip     <= head_recip;
  end

  // A start marker without a queued layout keeps the layout taken last
  assign lay_pay_len   = head_valid ? head_pay_len : act_pay_len;
  assign lay_seg_len   = head_valid ? head_seg_len : act_seg_len;
  assign lay_first_seq = head_valid ? head_first_seq : act_first_seq;

  // ---- Payload counting ---------------------------------------------------

  logic [15:0] pay_left;
  logic [10:0] seg_left;
  logic [5:0]  seq;
  logic        seg_first;
  logic        frame_first;
  logic        last_segment;
  logic        pilot_wanted;
  logic        pilot_ready;
  logic        seg_start;

  assign seg_start    = payload & seg_first;
  assign last_segment = (pay_left <= 16'(act_seg_len));
  assign pilot_wanted = act_pilots & !last_segment;
  assign pilot_ready  = pt_rd_valid & (pt_rd_tag == seq);
  assign pt_rd_idx    = seq[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame       <= 1'b0;
      pay_left       <= '0;
      seg_left       <= '0;
      seq            <= '0;
      seg_first      <= 1'b0;
      frame_first    <= 1'b0;
      phase_late_evt <= 1'b0;
    end else begin
      phase_late_evt <= seg_start & pilot_wanted & !pilot_ready;
      if (marker) begin
        in_frame    <= 1'b1;
        pay_left    <= lay_pay_len;
        seg_left    <= lay_seg_len;
        seq         <= lay_first_seq;
        seg_first   <= 1'b1;
        frame_first <= 1'b1;
      end else if (payload) begin
        frame_first <= 1'b0;
        pay_left    <= pay_left - 16'd1;
        if (pay_left == 16'd1) begin
          in_frame <= 1'b0;
        end
        if (seg_left == 11'd1) begin
          seg_left  <= act_seg_len;
          seg_first <= 1'b1;
          seq       <= seq + 6'd1;
        end else begin
          seg_left  <= seg_left - 11'd1;
          seg_first <= 1'b0;
        end
      end
    end
  end

  // ---- Segment endpoints --------------------------------------------------

  logic [11:0] open_now;
  logic [11:0] close_now;
  logic [11:0] open_phase;
  logic [11:0] close_phase;
  logic        ends_gclk;

  // A pilot phase that is missing or late holds the opening phase
  assign open_now  = frame_first ? phi_hdr : close_phase;
  assign close_now = (pilot_wanted & pilot_ready) ? pt_rd_phase : open_now;

  hdc_clock_gate u_ends_gate (
    .clk     (clk),
    .en      (seg_start),
    .test_en (test_en),
    .gclk    (ends_gclk)
  );

  always_ff @(posedge ends_gclk) begin
    open_phase  <= open_now;
    close_phase <= close_now;
  end

  // ---- Slope --------------------------------------------------------------

  logic signed [11:0] delta;
  logic signed [18:0] part [3];
  logic signed [29:0] slope;

  // Four cycles from a segment's first symbol to its slope; the symbols wait
  // as long in the pipe below. The product is built from three 12 x 6 parts
  // for timing.
  always_ff @(posedge clk) begin
    delta <= close_phase - open_phase;
    for (int k = 0; k < 3; k++) begin
      part[k] <= delta * $signed({1'b0, act_recip[6*k +: 6]});
    end
    slope <= 30'(part[0]) + (30'(part[1]) <<< 6) + (30'(part[2]) <<< 12);
  end

  // ---- Symbol pipe --------------------------------------------------------

  symbol_t pipe [4];
  symbol_t now_symbol;

  assign now_symbol.valid = payload;
  assign now_symbol.sof   = frame_first;
  assign now_symbol.eof   = (pay_left == 16'd1);
  assign now_symbol.first = seg_first;
  assign now_symbol.i     = slot_i;
  assign now_symbol.q     = slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        pipe[k] <= '0;
      end
    end else begin
      pipe[0] <= now_symbol;
      for (int k = 1; k < 4; k++) begin
        pipe[k] <= pipe[k-1];
      end
    end
  end

  // ---- Phase interpolation ------------------------------------------------

  logic [35:0]  ramp;
  logic [11:0]  seg_open;
  logic [11:0]  phi;
  logic         phi_valid;
  logic         phi_sof;
  logic         phi_eof;
  logic [15:0]  phi_data;

  // The ramp holds m * slope. Bits above 35 never reach (ramp >>> 24) mod
  // 4096, so they are not kept.
  always_ff @(posedge clk) begin
    if (pipe[3].valid) begin
      ramp <= pipe[3].first ? 36'(slope) : ramp + 36'(slope);
    end
    if (pipe[3].valid & pipe[3].first) begin
      seg_open <= open_phase;
    end
    phi      <= pipe[3].first ? open_phase : seg_open + ramp[35:24];
    phi_data <= {pipe[3].i, pipe[3].q};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi_valid <= 1'b0;
      phi_sof   <= 1'b0;
      phi_eof   <= 1'b0;
    end else begin
      phi_valid <= pipe[3].valid;
      phi_sof   <= pipe[3].sof;
      phi_eof   <= pipe[3].eof;
    end
  end

  // ---- Rotation -----------------------------------------------------------

  logic signed [11:0] cos_v;
  logic signed [11:0] sin_v;
  logic signed [11:0] rot_cos;
  logic signed [11:0] rot_sin;
  logic signed [7:0]  rot_i;
  logic signed [7:0]  rot_q;
  logic               rot_valid;
  logic               rot_sof;
  logic               rot_eof;
  logic signed [19:0] prod_ic;
  logic signed [19:0] prod_qs;
  logic signed [19:0] prod_qc;
  logic signed [19:0] prod_is;
  logic               prod_valid;
  logic               prod_sof;
  logic               prod_eof;
  logic signed [10:0] out_i;
  logic signed [10:0] out_q;

  hdc_sincos u_sincos (
    .phase (phi),
    .cos_v (cos_v),
    .sin_v (sin_v)
  );

  always_ff @(posedge clk) begin
    rot_cos <= cos_v;
    rot_sin <= sin_v;
    rot_i   <= phi_data[15:8];
    rot_q   <= phi_data[7:0];
    prod_ic <= rot_i * rot_cos;
    prod_qs <= rot_q * rot_sin;
    prod_qc <= rot_q * rot_cos;
    prod_is <= rot_i * rot_sin;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_valid  <= 1'b0;
      rot_sof    <= 1'b0;
      rot_eof    <= 1'b0;
      prod_valid <= 1'b0;
      prod_sof   <= 1'b0;
      prod_eof   <= 1'b0;
    end else begin
      rot_valid  <= phi_valid;
      rot_sof    <= phi_sof;
      rot_eof    <= phi_eof;
      prod_valid <= rot_valid;
      prod_sof   <= rot_sof;
      prod_eof   <= rot_eof;
    end
  end

  assign out_i = 11'((21'(prod_ic) + 21'(prod_qs) + 21'sd512) >>> 10);
  assign out_q = 11'((21'(prod_qc) - 21'(prod_is) + 21'sd512) >>> 10);

  // ---- Outputs ------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_sof   <= 1'b0;
      sym_eof   <= 1'b0;
      sym_i     <= '0;
      sym_q     <= '0;
    end else begin
      sym_valid <= prod_valid;
      sym_sof   <= prod_valid & prod_sof;
      sym_eof   <= prod_valid & prod_eof;
      sym_i     <= prod_valid ? sat127(out_i) : 8'd0;
      sym_q     <= prod_valid ? sat127(out_q) : 8'd0;
    end
  end

endmodule
