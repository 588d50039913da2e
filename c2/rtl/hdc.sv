// ==========================================================================
// hdc.sv  Juterbog-HDC VL-SNR header combiner, top level
// ==========================================================================

module hdc #(
  parameter int LANES = 2
) (
  // Clocks and resets
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,

  // Samples
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        smp_valid,
  input  logic        smp_sof,

  // Payload symbols
  output logic [7:0]  sym_i,
  output logic [7:0]  sym_q,
  output logic        sym_valid,
  output logic        sym_sof,
  output logic        sym_eof,

  // Header
  output logic        hdr_valid,
  output logic [6:0]  hdr_pls,
  output logic [5:0]  hdr_vlsnr,
  output logic [7:0]  hdr_conf,

  // AXI4-Lite slave, protection bits ignored
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  s_axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // Scan, chains stitched in the layout
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // ---- Resets ------------------------------------------------------------

  logic rst_core;
  logic rst_axi;

  hdc_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core)
  );

  hdc_reset_sync u_rst_axi (
    .clk       (clk_axi),
    .rst_n_in  (rst_axi_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_axi)
  );

  // ---- Interconnect ------------------------------------------------------

  // configuration
  logic [15:0] cfg_pay_len;
  logic        cfg_pilots;
  logic [10:0] cfg_seg_len;
  logic [4:0]  cfg_weight;
  logic        commit_req;
  logic        commit_ack;
  logic        clear_sums_level;
  logic        clear_stats_level;
  logic        cmd_clear_sums;
  logic [15:0] frm_pay_len;
  logic        frm_pilots;
  logic [10:0] frm_seg_len;
  logic [4:0]  frm_weight;

  // status
  logic        core_ready;
  logic [3:0]  event_level;
  logic        dec_changed;
  logic        pls_changed;
  logic [7:0]  fill_max;
  logic [3:0]  iter_last;
  logic [3:0]  iter_min;
  logic [15:0] frames;
  logic [11:0] step_max;
  logic [20:0] hdr_status;
  logic        hdr_status_valid;

  // front end
  logic        frame_start;
  logic        frame_cut_evt;
  logic        hsym_valid;
  logic [9:0]  hsym_h;
  logic [7:0]  hsym_i;
  logic [7:0]  hsym_q;
  logic [4:0]  hdr_weight;
  logic [11:0] theta_ref;
  logic [7:0]  slot_i;
  logic [7:0]  slot_q;
  logic        q_push;
  logic [15:0] q_pay_len;
  logic [10:0] q_seg_len;
  logic        q_pilots;
  logic [5:0]  q_first_seq;
  logic [17:0] q_recip;
  logic        plt_valid;
  logic [7:0]  plt_i;
  logic [7:0]  plt_q;
  logic [5:0]  plt_seq;
  logic [5:0]  plt_pos;
  logic        plt_first;
  logic        plt_done;

  // header sums and raw header
  logic        header_written;
  logic        sum0_en;
  logic        sum0_we;
  logic [7:0]  sum0_addr;
  logic [47:0] sum0_din;
  logic [47:0] sum0_q;
  logic        sum1_en;
  logic        sum1_we;
  logic [7:0]  sum1_addr;
  logic [47:0] sum1_din;
  logic [47:0] sum1_q;
  logic        raw0_en;
  logic        raw0_we;
  logic [7:0]  raw0_addr;
  logic [31:0] raw0_din;
  logic [31:0] raw0_q;
  logic        raw1_en;
  logic        raw1_we;
  logic [7:0]  raw1_addr;
  logic [31:0] raw1_din;
  logic [31:0] raw1_q;

  // decode loop
  logic        loop_busy;
  logic        loop_rd_en;
  logic [8:0]  loop_rd_word;
  logic        dec_load;
  logic        dec_last;
  logic [6:0]  dec_pls;
  logic [5:0]  dec_vlsnr;
  logic [7:0]  dec_conf;
  logic        dec_change_evt;
  logic        pls_change_evt;
  logic [11:0] phi_hdr;
  logic        loop_end_evt;
  logic [3:0]  loop_iters;
  logic        loop_abort_evt;
  logic        fill_evt;
  logic [7:0]  fill_cycles;
  logic        hdr_done_evt;

  // pilots
  logic        pilot_atan_valid;
  logic [13:0] pilot_atan_x;
  logic [13:0] pilot_atan_y;
  logic        pilot_atan_done;
  logic [11:0] atan_phase;
  logic        plt_mem_en;
  logic        plt_mem_we;
  logic [7:0]  plt_mem_addr;
  logic [63:0] plt_mem_din;
  logic [63:0] plt_mem_q;
  logic [3:0]  pt_rd_idx;
  logic [5:0]  pt_rd_tag;
  logic        pt_rd_valid;
  logic [11:0] pt_rd_phase;

  // payload delay line
  logic        q_pop;
  logic [7:0]  delayed_i;
  logic [7:0]  delayed_q;
  logic        head_valid;
  logic [15:0] head_pay_len;
  logic [10:0] head_seg_len;
  logic        head_pilots;
  logic [5:0]  head_first_seq;
  logic [17:0] head_recip;
  logic        dly0_en;
  logic        dly0_we;
  logic [7:0]  dly0_addr;
  logic [63:0] dly0_din;
  logic [63:0] dly0_q;
  logic        dly1_en;
  logic        dly1_we;
  logic [7:0]  dly1_addr;
  logic [63:0] dly1_din;
  logic [63:0] dly1_q;
  logic        phase_late_evt;

  // ---- Registers ---------------------------------------------------------

  hdc_axi u_axi (
    .clk               (clk_axi),
    .rst_n             (rst_axi),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .irq               (irq),
    .cfg_pay_len       (cfg_pay_len),
    .cfg_pilots        (cfg_pilots),
    .cfg_seg_len       (cfg_seg_len),
    .cfg_weight        (cfg_weight),
    .commit_req        (commit_req),
    .commit_ack        (commit_ack),
    .clear_sums_level  (clear_sums_level),
    .clear_stats_level (clear_stats_level),
    .core_ready        (core_ready),
    .event_level       (event_level),
    .dec_changed       (dec_changed),
    .pls_changed       (pls_changed),
    .fill_max          (fill_max),
    .iter_last         (iter_last),
    .iter_min          (iter_min),
    .step_max          (step_max),
    .hdr_status        (hdr_status),
    .hdr_status_valid  (hdr_status_valid),
    .frames            (frames)
  );

  hdc_regs u_regs (
    .clk               (clk_core),
    .rst_n             (rst_core),
    .cfg_pay_len       (cfg_pay_len),
    .cfg_pilots        (cfg_pilots),
    .cfg_seg_len       (cfg_seg_len),
    .cfg_weight        (cfg_weight),
    .commit_req        (commit_req),
    .commit_ack        (commit_ack),
    .frame_start       (frame_start),
    .frm_pay_len       (frm_pay_len),
    .frm_pilots        (frm_pilots),
    .frm_seg_len       (frm_seg_len),
    .frm_weight        (frm_weight),
    .clear_sums_level  (clear_sums_level),
    .clear_stats_level (clear_stats_level),
    .cmd_clear_sums    (cmd_clear_sums),
    .loop_abort_evt    (loop_abort_evt),
    .phase_late_evt    (phase_late_evt),
    .frame_cut_evt     (frame_cut_evt),
    .hdr_done_evt      (hdr_done_evt),
    .event_level       (event_level),
    .loop_end_evt      (loop_end_evt),
    .loop_iters        (loop_iters),
    .fill_evt          (fill_evt),
    .fill_cycles       (fill_cycles),
    .dec_change_evt    (dec_change_evt),
    .pls_change_evt    (pls_change_evt),
    .fill_max          (fill_max),
    .iter_last         (iter_last),
    .iter_min          (iter_min),
    .dec_changed       (dec_changed),
    .pls_changed       (pls_changed),
    .frames            (frames),
    .core_ready        (core_ready)
  );

  // ---- Front end and header accumulator ----------------------------------

  hdc_frontend u_frontend (
    .clk           (clk_core),
    .rst_n         (rst_core),
    .test_en       (scan_en),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_valid     (smp_valid),
    .smp_sof       (smp_sof),
    .frm_pay_len   (frm_pay_len),
    .frm_pilots    (frm_pilots),
    .frm_seg_len   (frm_seg_len),
    .frm_weight    (frm_weight),
    .frame_start   (frame_start),
    .frame_cut_evt (frame_cut_evt),
    .hsym_valid    (hsym_valid),
    .hsym_h        (hsym_h),
    .hsym_i        (hsym_i),
    .hsym_q        (hsym_q),
    .hdr_weight    (hdr_weight),
    .theta_ref     (theta_ref),
    .slot_i        (slot_i),
    .slot_q        (slot_q),
    .q_push        (q_push),
    .q_pay_len     (q_pay_len),
    .q_seg_len     (q_seg_len),
    .q_pilots      (q_pilots),
    .q_first_seq   (q_first_seq),
    .q_recip       (q_recip),
    .plt_valid     (plt_valid),
    .plt_i         (plt_i),
    .plt_q         (plt_q),
    .plt_seq       (plt_seq),
    .plt_pos       (plt_pos),
    .plt_first     (plt_first),
    .plt_done      (plt_done)
  );

  hdc_accum u_accum (
    .clk            (clk_core),
    .rst_n          (rst_core),
    .test_en        (scan_en),
    .frame_start    (frame_start),
    .hsym_valid     (hsym_valid),
    .hsym_h         (hsym_h),
    .hsym_i         (hsym_i),
    .hsym_q         (hsym_q),
    .hdr_weight     (hdr_weight),
    .cmd_clear_sums (cmd_clear_sums),
    .header_written (header_written),
    .loop_busy      (loop_busy),
    .loop_rd_en     (loop_rd_en),
    .loop_rd_word   (loop_rd_word),
    .sum0_en        (sum0_en),
    .sum0_we        (sum0_we),
    .sum0_addr      (sum0_addr),
    .sum0_din       (sum0_din),
    .sum0_q         (sum0_q),
    .sum1_en        (sum1_en),
    .sum1_we        (sum1_we),
    .sum1_addr      (sum1_addr),
    .sum1_din       (sum1_din),
    .sum1_q         (sum1_q),
    .raw0_en        (raw0_en),
    .raw0_we        (raw0_we),
    .raw0_addr      (raw0_addr),
    .raw0_din       (raw0_din),
    .raw0_q         (raw0_q),
    .raw1_en        (raw1_en),
    .raw1_we        (raw1_we),
    .raw1_addr      (raw1_addr),
    .raw1_din       (raw1_din),
    .raw1_q         (raw1_q)
  );

  // ---- Decode loop and pilot re-estimation -------------------------------

  hdc_loop #(
    .LANES (LANES)
  ) u_loop (
    .clk              (clk_core),
    .rst_n            (rst_core),
    .test_en          (scan_en),
    .header_written   (header_written),
    .frame_start      (frame_start),
    .theta_ref        (theta_ref),
    .loop_busy        (loop_busy),
    .loop_rd_en       (loop_rd_en),
    .loop_rd_word     (loop_rd_word),
    .sum0_q           (sum0_q),
    .sum1_q           (sum1_q),
    .raw0_q           (raw0_q),
    .raw1_q           (raw1_q),
    .dec_load         (dec_load),
    .dec_last         (dec_last),
    .dec_pls          (dec_pls),
    .dec_vlsnr        (dec_vlsnr),
    .dec_conf         (dec_conf),
    .dec_change_evt   (dec_change_evt),
    .phi_hdr          (phi_hdr),
    .loop_end_evt     (loop_end_evt),
    .loop_iters       (loop_iters),
    .loop_abort_evt   (loop_abort_evt),
    .fill_evt         (fill_evt),
    .fill_cycles      (fill_cycles),
    .pilot_atan_valid (pilot_atan_valid),
    .pilot_atan_x     (pilot_atan_x),
    .pilot_atan_y     (pilot_atan_y),
    .pilot_atan_done  (pilot_atan_done),
    .atan_phase       (atan_phase)
  );

  hdc_reest #(
    .LANES (LANES)
  ) u_reest (
    .clk              (clk_core),
    .rst_n            (rst_core),
    .test_en          (scan_en),
    .plt_valid        (plt_valid),
    .plt_i            (plt_i),
    .plt_q            (plt_q),
    .plt_seq          (plt_seq),
    .plt_pos          (plt_pos),
    .plt_first        (plt_first),
    .plt_done         (plt_done),
    .plt_mem_en       (plt_mem_en),
    .plt_mem_we       (plt_mem_we),
    .plt_mem_addr     (plt_mem_addr),
    .plt_mem_din      (plt_mem_din),
    .plt_mem_q        (plt_mem_q),
    .pt_rd_idx        (pt_rd_idx),
    .pt_rd_tag        (pt_rd_tag),
    .pt_rd_valid      (pt_rd_valid),
    .pt_rd_phase      (pt_rd_phase),
    .step_max         (step_max),
    .loop_busy        (loop_busy),
    .phi_hdr          (phi_hdr),
    .pilot_atan_valid (pilot_atan_valid),
    .pilot_atan_x     (pilot_atan_x),
    .pilot_atan_y     (pilot_atan_y),
    .pilot_atan_done  (pilot_atan_done),
    .atan_phase       (atan_phase)
  );

  // ---- Payload delay line, derotator and outputs -------------------------

  hdc_delay u_delay (
    .clk            (clk_core),
    .rst_n          (rst_core),
    .test_en        (scan_en),
    .slot_i         (slot_i),
    .slot_q         (slot_q),
    .q_push         (q_push),
    .q_pay_len      (q_pay_len),
    .q_seg_len      (q_seg_len),
    .q_pilots       (q_pilots),
    .q_first_seq    (q_first_seq),
    .q_recip        (q_recip),
    .q_pop          (q_pop),
    .out_i          (delayed_i),
    .out_q          (delayed_q),
    .head_valid     (head_valid),
    .head_pay_len   (head_pay_len),
    .head_seg_len   (head_seg_len),
    .head_pilots    (head_pilots),
    .head_first_seq (head_first_seq),
    .head_recip     (head_recip),
    .dly0_en        (dly0_en),
    .dly0_we        (dly0_we),
    .dly0_addr      (dly0_addr),
    .dly0_din       (dly0_din),
    .dly0_q         (dly0_q),
    .dly1_en        (dly1_en),
    .dly1_we        (dly1_we),
    .dly1_addr      (dly1_addr),
    .dly1_din       (dly1_din),
    .dly1_q         (dly1_q)
  );

  hdc_payload_derot u_payload_derot (
    .clk            (clk_core),
    .rst_n          (rst_core),
    .test_en        (scan_en),
    .slot_i         (delayed_i),
    .slot_q         (delayed_q),
    .head_valid     (head_valid),
    .head_pay_len   (head_pay_len),
    .head_seg_len   (head_seg_len),
    .head_pilots    (head_pilots),
    .head_first_seq (head_first_seq),
    .head_recip     (head_recip),
    .q_pop          (q_pop),
    .phi_hdr        (phi_hdr),
    .pt_rd_idx      (pt_rd_idx),
    .pt_rd_tag      (pt_rd_tag),
    .pt_rd_valid    (pt_rd_valid),
    .pt_rd_phase    (pt_rd_phase),
    .sym_i          (sym_i),
    .sym_q          (sym_q),
    .sym_valid      (sym_valid),
    .sym_sof        (sym_sof),
    .sym_eof        (sym_eof),
    .phase_late_evt (phase_late_evt)
  );

  hdc_header_out u_header_out (
    .clk              (clk_core),
    .rst_n            (rst_core),
    .test_en          (scan_en),
    .dec_load         (dec_load),
    .dec_last         (dec_last),
    .dec_pls          (dec_pls),
    .dec_vlsnr        (dec_vlsnr),
    .dec_conf         (dec_conf),
    .hdr_valid        (hdr_valid),
    .hdr_pls          (hdr_pls),
    .hdr_vlsnr        (hdr_vlsnr),
    .hdr_conf         (hdr_conf),
    .hdr_done_evt     (hdr_done_evt),
    .hdr_status       (hdr_status),
    .hdr_status_valid (hdr_status_valid),
    .pls_change_evt   (pls_change_evt)
  );

  // ---- SRAMs -------------------------------------------------------------

  hdc_sram_dly u_dly0 (
    .clk  (clk_core),
    .en   (dly0_en),
    .we   (dly0_we),
    .addr (dly0_addr),
    .din  (dly0_din),
    .q    (dly0_q)
  );

  hdc_sram_dly u_dly1 (
    .clk  (clk_core),
    .en   (dly1_en),
    .we   (dly1_we),
    .addr (dly1_addr),
    .din  (dly1_din),
    .q    (dly1_q)
  );

  hdc_sram_sum u_sum0 (
    .clk  (clk_core),
    .en   (sum0_en),
    .we   (sum0_we),
    .addr (sum0_addr),
    .din  (sum0_din),
    .q    (sum0_q)
  );

  hdc_sram_sum u_sum1 (
    .clk  (clk_core),
    .en   (sum1_en),
    .we   (sum1_we),
    .addr (sum1_addr),
    .din  (sum1_din),
    .q    (sum1_q)
  );

  hdc_sram_raw u_raw0 (
    .clk  (clk_core),
    .en   (raw0_en),
    .we   (raw0_we),
    .addr (raw0_addr),
    .din  (raw0_din),
    .q    (raw0_q)
  );

  hdc_sram_raw u_raw1 (
    .clk  (clk_core),
    .en   (raw1_en),
    .we   (raw1_we),
    .addr (raw1_addr),
    .din  (raw1_din),
    .q    (raw1_q)
  );

  hdc_sram_dly u_pilot (
    .clk  (clk_core),
    .en   (plt_mem_en),
    .we   (plt_mem_we),
    .addr (plt_mem_addr),
    .din  (plt_mem_din),
    .q    (plt_mem_q)
  );

endmodule
