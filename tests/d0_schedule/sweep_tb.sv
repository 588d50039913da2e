// ==========================================================================
// sweep_tb.sv  Port trace of frames cut across the loop
// ==========================================================================

`timescale 1ns / 1ps

module sweep_tb;

  localparam real Period      = 8.0;
  localparam int  ResetCycles = 8;
  localparam int  Header      = 1890;
  localparam int  FullFrame   = 3650;
  localparam int  Flush       = 2200;

  localparam int ClearOffsets [4] = '{200, 800, 1300, 1565};
  localparam int ResetOffsets [4] = '{300, 1000, 1575, 1580};
  localparam int ScanOffsets  [5] = '{5, 300, 1575, 1700, 2500};
  localparam int ScanCycles   [5] = '{1, 8, 3, 40, 16};

  localparam logic [11:0] Layout  = 12'h010;
  localparam logic [11:0] Commit  = 12'h01C;
  localparam logic [11:0] Command = 12'h020;
  localparam logic [11:0] Status  = 12'h030;
  localparam logic [11:0] IrqEn   = 12'h034;
  localparam logic [11:0] Loop    = 12'h040;
  localparam logic [11:0] Step    = 12'h044;
  localparam logic [11:0] Result  = 12'h048;
  localparam logic [11:0] Frames  = 12'h04C;

  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_axi_n = 1'b1;
  logic [7:0]  smp_i = '0;
  logic [7:0]  smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        smp_sof = 1'b0;
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        rready = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  logic [7:0]  sym_i;
  logic [7:0]  sym_q;
  logic        sym_valid;
  logic        sym_sof;
  logic        sym_eof;
  logic        hdr_valid;
  logic [6:0]  hdr_pls;
  logic [5:0]  hdr_vlsnr;
  logic [7:0]  hdr_conf;
  logic        awready;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        irq;
  logic [7:0]  scan_out;

  hdc dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_valid     (smp_valid),
    .smp_sof       (smp_sof),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .sym_valid     (sym_valid),
    .sym_sof       (sym_sof),
    .sym_eof       (sym_eof),
    .hdr_valid     (hdr_valid),
    .hdr_pls       (hdr_pls),
    .hdr_vlsnr     (hdr_vlsnr),
    .hdr_conf      (hdr_conf),
    .s_axi_awaddr  (awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---- Clocks --------------------------------------------------------------

  always #(Period / 2) clk_core = ~clk_core;

  always @(posedge clk_core)
    clk_axi <= ~clk_axi;

  int cycle = 0;

  always @(posedge clk_core)
    cycle++;

  // ---- Port trace ----------------------------------------------------------

  int  trace;
  int  traced = 0;
  bit  tracing = 1'b0;

  // Every output port is sampled 85% into each core cycle, from the
  // release of the first resets.
  always @(posedge clk_core) begin
    #(Period * 0.85);
    if (tracing) begin
      $fwrite(trace, "%0d %b %b %b %h %h %b %h %h %h %b %b %b %b %b %b %b %h %b %h\n", cycle,
              sym_valid, sym_sof, sym_eof, sym_i, sym_q, hdr_valid, hdr_pls, hdr_vlsnr, hdr_conf,
              awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata, irq, scan_out);
      traced++;
    end
  end

  // ---- Cases ---------------------------------------------------------------

  string group = "end";
  int    header_end = 0;
  int    headers = 0;

  // H is the cycle of the last header sample at the port. The loop's state
  // is read inside the design, which both revisions name alike.
  function automatic void note(string kind);
    $display("case %0d %s: %s at H + %0d, loop %s", cycle, group, kind, cycle - header_end,
             dut.loop_busy === 1'b1 ? "busy" : "idle");
  endfunction

  task automatic next_cycle();
    @(posedge clk_core);
    #(Period * 0.2);
  endtask

  task automatic wait_header(int offset);
    int seen;
    seen = headers;
    wait (headers != seen);
    while (cycle < header_end + offset)
      next_cycle();
  endtask

  // ---- Samples -------------------------------------------------------------

  logic [31:0] random = 32'h1D2C_3B4A;
  bit          report = 1'b0;

  task automatic idle(int cycles);
    repeat (cycles) begin
      next_cycle();
      smp_valid = 1'b0;
      smp_sof = 1'b0;
    end
  endtask

  // The start-of-frame field is held at one level. With report_next set,
  // the start of frame after this frame is a case.
  task automatic frame(int length, bit report_next = 1'b0);
    for (int p = 0; p < length; p++) begin
      next_cycle();
      random = {random[30:0], random[31] ^ random[21] ^ random[1] ^ random[0]};
      smp_valid = 1'b1;
      smp_sof = p == 0;
      smp_i = p < 26 ? 8'd60 : random[7:0];
      smp_q = p < 26 ? 8'd5 : random[15:8];
      if (p == 0 && report)
        note("start of frame");
      if (p == Header - 1) begin
        header_end = cycle;
        headers++;
      end
    end
    report = report_next;
  endtask

  // ---- AXI -----------------------------------------------------------------

  logic [11:0] request_address [$];
  logic [31:0] request_data [$];

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    int wait_cycles;
    @(posedge clk_axi);
    #1;
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk_axi);
      wait_cycles++;
    end while (awready !== 1'b1 && wait_cycles < 32);
    if (awready !== 1'b1)
      $error("sweep_tb: no write handshake at %03h", address);
    if (address == Command)
      note("CLEAR_SUMS");
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk_axi);
      wait_cycles++;
    end while (bvalid !== 1'b1 && wait_cycles < 32);
    if (bvalid !== 1'b1)
      $error("sweep_tb: no write response at %03h", address);
    #1;
    bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address);
    int wait_cycles;
    @(posedge clk_axi);
    #1;
    araddr = address;
    arvalid = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk_axi);
      wait_cycles++;
    end while (arready !== 1'b1 && wait_cycles < 32);
    if (arready !== 1'b1)
      $error("sweep_tb: no read handshake at %03h", address);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk_axi);
      wait_cycles++;
    end while (rvalid !== 1'b1 && wait_cycles < 32);
    if (rvalid !== 1'b1)
      $error("sweep_tb: no read data at %03h", address);
    #1;
    rready = 1'b0;
  endtask

  task automatic request(input logic [11:0] address, input logic [31:0] data);
    request_address.push_back(address);
    request_data.push_back(data);
  endtask

  // The core's registers are read in turn and the status bits cleared, so
  // that rdata and irq follow the core. Requested writes go between reads.
  localparam int Polls = 5;
  localparam logic [11:0] Polled [Polls] = '{Status, Loop, Step, Result, Frames};

  initial begin
    wait (tracing);
    forever begin
      for (int r = 0; r < Polls; r++) begin
        while (request_address.size() > 0)
          write(request_address.pop_front(), request_data.pop_front());
        read(Polled[r]);
      end
      write(Status, 32'h0000_003F);
    end
  end

  // ---- Commands and resets inside the loop ---------------------------------

  task automatic clear_at(int offset);
    wait_header(offset);
    request(Command, 32'h1);
  endtask

  // The core reset falls and rises at the given fraction of a cycle after
  // the sample edge. The layout is committed again after it.
  task automatic reset_at(int offset, int cycles, real fraction);
    wait_header(offset);
    #(Period * fraction);
    rst_core_n = 1'b0;
    note("core reset");
    repeat (cycles) @(posedge clk_core);
    #(Period * (0.2 + fraction));
    rst_core_n = 1'b1;
    request(Commit, 32'h1);
  endtask

  // The scan enable opens every clock gate for the given cycles, with
  // scan_mode too where asked. scan_in takes a sequence of its own, so that
  // the samples stay those of the other groups.
  logic [7:0] scan_random = 8'hA5;

  task automatic scan_at(int offset, int cycles, bit mode);
    wait_header(offset);
    note("scan shift");
    scan_en = 1'b1;
    scan_mode = mode;
    repeat (cycles) begin
      scan_random = {scan_random[6:0], scan_random[7] ^ scan_random[5] ^ scan_random[4] ^ scan_random[3]};
      scan_in = scan_random;
      next_cycle();
    end
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  endtask

  // ---- Run -----------------------------------------------------------------

  initial begin
    string name;
    name = "trace.txt";
    void'($value$plusargs("group=%s", group));
    void'($value$plusargs("trace=%s", name));
    trace = $fopen(name, "w");

    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    repeat (ResetCycles) next_cycle();
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    tracing = 1'b1;

    // A payload of 1,724 symbols and one pilot block makes the shortest
    // frame that keeps a full loop.
    request(IrqEn, 32'h0000_003F);
    request(Layout, 32'h0001_06BC);
    request(Commit, 32'h1);
    idle(200);

    case (group)
      "end": begin
        frame(FullFrame);
        for (int offset = 1560; offset <= 1602; offset++)
          frame(Header - 1 + offset, 1'b1);
        frame(FullFrame);
      end

      "seams": begin
        frame(FullFrame);
        for (int offset = 518; offset <= 541; offset++)
          frame(Header - 1 + offset, 1'b1);
        for (int offset = 1048; offset <= 1071; offset++)
          frame(Header - 1 + offset, 1'b1);
        frame(FullFrame);
      end

      "clear": begin
        frame(FullFrame);
        foreach (ClearOffsets[c])
          fork
            frame(FullFrame);
            clear_at(ClearOffsets[c]);
          join
        fork
          frame(Header - 1 + 1575, 1'b1);
          clear_at(1550);
        join
        frame(FullFrame);
        frame(FullFrame);
      end

      "reset": begin
        frame(FullFrame);
        foreach (ResetOffsets[r]) begin
          fork
            frame(FullFrame);
            reset_at(ResetOffsets[r], 3 + r, 0.1 * r);
          join
          frame(FullFrame);
        end
      end

      // An offset past the frame's end falls in the next frame's header.
      "scan": begin
        frame(FullFrame);
        foreach (ScanOffsets[s])
          fork
            begin
              frame(FullFrame);
              if (ScanOffsets[s] > FullFrame - Header)
                frame(FullFrame);
            end
            scan_at(ScanOffsets[s], ScanCycles[s], s == 3);
          join
        frame(FullFrame);
        frame(FullFrame);
      end

      default:
        $fatal(1, "sweep_tb: no group %s", group);
    endcase
    idle(Flush);

    $fclose(trace);
    $display("sweep: group %s, %0d core cycles, %0d traced", group, cycle, traced);
    $finish;
  end

endmodule
