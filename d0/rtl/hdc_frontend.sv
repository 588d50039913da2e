// ==========================================================================
// hdc_frontend.sv  Sample framing, SOF reference and header symbols
// ==========================================================================

module hdc_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [15:0] frm_pay_len,
  input  logic        frm_pilots,
  input  logic [10:0] frm_seg_len,
  input  logic [4:0]  frm_weight,
  output logic        frame_start,
  output logic        frame_cut_evt,
  output logic        hsym_valid,
  output logic [9:0]  hsym_h,
  output logic [7:0]  hsym_i,
  output logic [7:0]  hsym_q,
  output logic [4:0]  hdr_weight,
  output logic [11:0] theta_ref,
  output logic [7:0]  slot_i,
  output logic [7:0]  slot_q,
  output logic        q_push,
  output logic [15:0] q_pay_len,
  output logic [10:0] q_seg_len,
  output logic        q_pilots,
  output logic [5:0]  q_first_seq,
  output logic [17:0] q_recip,
  output logic        plt_valid,
  output logic [7:0]  plt_i,
  output logic [7:0]  plt_q,
  output logic [5:0]  plt_seq,
  output logic [5:0]  plt_pos,
  output logic        plt_first,
  output logic        plt_done
);

  localparam logic [25:0] SOF_SEQUENCE = 26'h18D2E82;

  typedef enum logic [1:0] {
    SEC_HDR,
    SEC_PAY,
    SEC_PLT
  } section_t;

  // ---- Input registers ----------------------------------------------------

  logic       in_valid;
  logic       in_sof;
  logic [7:0] in_i;
  logic [7:0] in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof   <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_sof   <= smp_sof;
    end
  end

  always_ff @(posedge clk) begin
    in_i <= smp_i;
    in_q <= smp_q;
  end

  // ---- Clamp --------------------------------------------------------------

  logic [7:0] clamp_i;
  logic [7:0] clamp_q;

  assign clamp_i = (in_i == 8'h80) ? 8'h81 : in_i;
  assign clamp_q = (in_q == 8'h80) ? 8'h81 : in_q;

  // ---- Frame layout -------------------------------------------------------

  logic        sof;
  logic        layout_gclk;
  logic [15:0] lay_pay_len;
  logic        lay_pilots;
  logic [10:0] lay_seg_len;
  logic [4:0]  lay_weight;
  logic [5:0]  lay_first_seq;
  logic [5:0]  seq_next;

  assign sof         = in_valid & in_sof;
  assign frame_start = sof;

  hdc_clock_gate u_layout_gate (
    .clk     (clk),
    .en      (sof),
    .test_en (test_en),
    .gclk    (layout_gclk)
  );

  always_ff @(posedge layout_gclk) begin
    lay_pay_len   <= frm_pay_len;
    lay_pilots    <= frm_pilots;
    lay_seg_len   <= frm_seg_len;
    lay_weight    <= frm_weight;
    lay_first_seq <= seq_next;
  end

  // ---- Segment classification ---------------------------------------------

  section_t    section;
  logic        frame_open;
  logic [9:0]  hcnt;
  logic        chip_pairs;
  logic        second_chip;
  logic        in_sequence;
  logic [7:0]  chip_i;
  logic [7:0]  chip_q;
  logic [15:0] pay_left;
  logic [10:0] seg_left;
  logic [5:0]  plt_index;
  logic [5:0]  seq_cur;
  logic        first_block_next;
  logic        first_block_cur;
  logic        accepted;
  logic        hdr_smp;
  logic        pay_smp;
  logic        plt_smp;
  logic        sym_new;
  logic [7:0]  despread_i;
  logic [7:0]  despread_q;
  logic [7:0]  sym_i;
  logic [7:0]  sym_q;

  assign accepted = in_valid & frame_open & !in_sof;
  assign hdr_smp  = accepted & (section == SEC_HDR);
  assign pay_smp  = accepted & (section == SEC_PAY);
  assign plt_smp  = accepted & (section == SEC_PLT);
  assign sym_new  = sof | (hdr_smp & (!chip_pairs | second_chip));

  // Chip pair despreading
  assign despread_i = 8'(({chip_i[7], chip_i} + {clamp_i[7], clamp_i}) >> 1);
  assign despread_q = 8'(({chip_q[7], chip_q} + {clamp_q[7], clamp_q}) >> 1);
  assign sym_i      = (chip_pairs & !sof) ? despread_i : clamp_i;
  assign sym_q      = (chip_pairs & !sof) ? despread_q : clamp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      section          <= SEC_HDR;
      frame_open       <= 1'b0;
      hcnt             <= '0;
      chip_pairs       <= 1'b0;
      second_chip      <= 1'b0;
      in_sequence      <= 1'b0;
      pay_left         <= '0;
      seg_left         <= '0;
      plt_index        <= '0;
      seq_next         <= '0;
      seq_cur          <= '0;
      first_block_next <= 1'b0;
      first_block_cur  <= 1'b0;
    end else begin
      if (sof) begin
        section          <= SEC_HDR;
        frame_open       <= 1'b1;
        hcnt             <= 10'd1;
        chip_pairs       <= 1'b0;
        second_chip      <= 1'b0;
        in_sequence      <= 1'b1;
        pay_left         <= frm_pay_len;
        seg_left         <= frm_seg_len;
        first_block_next <= 1'b1;
      end

      // Header
      if (hdr_smp) begin
        if (chip_pairs) begin
          second_chip <= !second_chip;
        end
        if (sym_new) begin
          hcnt <= hcnt + 10'd1;
          if (hcnt == 10'd25) begin
            in_sequence <= 1'b0;
          end
          if (hcnt == 10'd89) begin
            chip_pairs <= 1'b1;
          end
          if (hcnt == 10'd989) begin
            section <= SEC_PAY;
          end
        end
      end

      // Payload and pilot blocks
      if (pay_smp) begin
        pay_left <= pay_left - 16'd1;
        seg_left <= (seg_left == 11'd1) ? lay_seg_len : seg_left - 11'd1;
        if (pay_left == 16'd1) begin
          frame_open <= 1'b0;
        end else if (lay_pilots && (seg_left == 11'd1)) begin
          section   <= SEC_PLT;
          plt_index <= '0;
        end
      end

      if (plt_smp) begin
        plt_index <= plt_index + 6'd1;
        if (plt_index == 6'd0) begin
          seq_cur          <= seq_next;
          seq_next         <= seq_next + 6'd1;
          first_block_cur  <= first_block_next;
          first_block_next <= 1'b0;
        end
        if (plt_index == 6'd35) begin
          section <= SEC_PAY;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_smp & chip_pairs & !second_chip) begin
      chip_i <= clamp_i;
      chip_q <= clamp_q;
    end
  end

  // ---- Delay-line slot, pilots and events ---------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_i        <= 8'h80;
      slot_q        <= 8'h00;
      plt_valid     <= 1'b0;
      plt_done      <= 1'b0;
      plt_seq       <= '0;
      plt_pos       <= '0;
      plt_first     <= 1'b0;
      frame_cut_evt <= 1'b0;
    end else begin
      slot_i        <= pay_smp ? clamp_i : 8'h80;
      slot_q        <= pay_smp ? clamp_q : {7'd0, sof};
      plt_valid     <= plt_smp;
      plt_done      <= plt_smp & (plt_index == 6'd35);
      frame_cut_evt <= sof & frame_open;
      if (plt_smp) begin
        plt_pos   <= plt_index;
        plt_seq   <= (plt_index == 6'd0) ? seq_next : seq_cur;
        plt_first <= (plt_index == 6'd0) ? first_block_next : first_block_cur;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plt_smp) begin
      plt_i <= clamp_i;
      plt_q <= clamp_q;
    end
  end

  // ---- SOF correlation ----------------------------------------------------

  localparam logic [31:0] SOF_PADDED = {SOF_SEQUENCE, 6'd0};

  logic               corr_step;
  logic               corr_last;
  logic               corr_sign;
  logic [13:0]        flip;
  logic signed [13:0] corr_i;
  logic signed [13:0] corr_q;
  logic signed [13:0] base_i;
  logic signed [13:0] base_q;
  logic               corr_done;
  logic [4:0]         corr_weight;

  // Symbol k of the sequence is -1 where bit 25 - k is set. The sign comes
  // from the registered count, apart from the start of frame, to keep the
  // input register off the table.
  assign corr_step = sof | (hdr_smp & in_sequence);
  assign corr_last = hdr_smp & in_sequence & (hcnt[4:0] == 5'd25);
  assign corr_sign = sof ? SOF_SEQUENCE[25] : SOF_PADDED[5'd31 - hcnt[4:0]];
  assign flip      = {14{corr_sign}};
  assign base_i    = sof ? 14'sd0 : corr_i;
  assign base_q    = sof ? 14'sd0 : corr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_done <= 1'b0;
    end else begin
      corr_done <= corr_last;
    end
  end

  always_ff @(posedge clk) begin
    if (corr_step) begin
      corr_i <= base_i + (14'(signed'(clamp_i)) ^ flip) + 14'(corr_sign);
      corr_q <= base_q + (14'(signed'(clamp_q)) ^ flip) + 14'(corr_sign);
    end
    if (corr_last) begin
      corr_weight <= lay_weight;
    end
  end

  // ---- Reference phase ----------------------------------------------------

  logic               theta_valid;
  logic [11:0]        theta_phase;
  logic signed [11:0] theta_cos;
  logic signed [11:0] theta_sin;

  hdc_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (corr_done),
    .in_x      (corr_i),
    .in_y      (corr_q),
    .out_valid (theta_valid),
    .out_phase (theta_phase)
  );

  hdc_sincos u_sincos (
    .phase (theta_phase),
    .cos_v (theta_cos),
    .sin_v (theta_sin)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_ref <= '0;
    end else if (theta_valid) begin
      theta_ref <= theta_phase;
    end
  end

  // ---- Header symbols -----------------------------------------------------

  hdc_frontend_hfifo u_hfifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .in_valid   (sym_new),
    .in_first   (sof),
    .in_i       (sym_i),
    .in_q       (sym_q),
    .drop       (sof & in_sequence),
    .drop_count (hcnt[4:0]),
    .cs_valid   (theta_valid),
    .cs_cos     (theta_cos),
    .cs_sin     (theta_sin),
    .cs_weight  (corr_weight),
    .hsym_valid (hsym_valid),
    .hsym_h     (hsym_h),
    .hsym_i     (hsym_i),
    .hsym_q     (hsym_q),
    .hdr_weight (hdr_weight)
  );

  // ---- Layout queue push --------------------------------------------------

  // A start of frame restarts the divider and drops a push still pending
  hdc_frontend_recip u_recip (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (sof),
    .divisor  (lay_seg_len),
    .done     (q_push),
    .quotient (q_recip)
  );

  assign q_pay_len   = lay_pay_len;
  assign q_seg_len   = lay_seg_len;
  assign q_pilots    = lay_pilots;
  assign q_first_seq = lay_first_seq;

endmodule
