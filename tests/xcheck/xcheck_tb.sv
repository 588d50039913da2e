// ==========================================================================
// xcheck_tb.sv  No unknown control outputs after both resets
// ==========================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real Period = 8.0;
  localparam int  ResetCycles = 8;

  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic        rst_n = 1'b1;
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

  logic [7:0]  sym_i;
  logic [7:0]  sym_q;
  logic        sym_valid;
  logic        sym_sof;
  logic        sym_eof;
  logic        hdr_valid;
  logic        awready;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        irq;

  hdc dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .rst_core_n    (rst_n),
    .rst_axi_n     (rst_n),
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
    .hdr_pls       (),
    .hdr_vlsnr     (),
    .hdr_conf      (),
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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      ()
  );

  // ---- Clocks --------------------------------------------------------------

  always #(Period / 2) clk_core = ~clk_core;

  always @(posedge clk_core)
    clk_axi <= ~clk_axi;

  // ---- Checks --------------------------------------------------------------

  localparam int Signals = 12;

  string names [Signals] = '{"sym_valid", "sym_sof", "sym_eof", "hdr_valid", "s_axi_awready",
                             "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
                             "irq", "s_axi_bresp", "s_axi_rresp"};
  int unknown [Signals];
  int high [Signals];
  int first_bad [Signals];
  int cycle = 0;
  int checked = 0;
  bit checking = 1'b0;

  // Sampled 85% into each core cycle. A response code counts only while
  // its valid is high, and an unknown valid makes its code unknown too.
  always @(posedge clk_core) begin
    #(Period * 0.85);
    if (checking) begin
      logic [Signals-1:0] bad;
      bad[0]  = $isunknown(sym_valid);
      bad[1]  = $isunknown(sym_sof);
      bad[2]  = $isunknown(sym_eof);
      bad[3]  = $isunknown(hdr_valid);
      bad[4]  = $isunknown(awready);
      bad[5]  = $isunknown(wready);
      bad[6]  = $isunknown(bvalid);
      bad[7]  = $isunknown(arready);
      bad[8]  = $isunknown(rvalid);
      bad[9]  = $isunknown(irq);
      bad[10] = bvalid !== 1'b0 && $isunknown(bresp);
      bad[11] = rvalid !== 1'b0 && $isunknown(rresp);
      high[0] += sym_valid === 1'b1;
      high[1] += sym_sof === 1'b1;
      high[2] += sym_eof === 1'b1;
      high[3] += hdr_valid === 1'b1;
      high[4] += awready === 1'b1;
      high[5] += wready === 1'b1;
      high[6] += bvalid === 1'b1;
      high[7] += arready === 1'b1;
      high[8] += rvalid === 1'b1;
      high[9] += irq === 1'b1;
      high[10] += bvalid === 1'b1 && bresp !== 2'b00;
      high[11] += rvalid === 1'b1 && rresp !== 2'b00;
      for (int s = 0; s < Signals; s++)
        if (bad[s]) begin
          if (unknown[s] == 0)
            first_bad[s] = cycle;
          unknown[s]++;
        end
      checked++;
    end
    cycle++;
  end

  // ---- AXI -----------------------------------------------------------------

  int responses = 0;
  int slverr = 0;
  logic [31:0] id_read;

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
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk_axi);
      wait_cycles++;
    end while (bvalid !== 1'b1 && wait_cycles < 32);
    if (bvalid === 1'b1) begin
      responses++;
      slverr += bresp === 2'b10;
    end
    #1;
    bready = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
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
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk_axi);
      wait_cycles++;
    end while (rvalid !== 1'b1 && wait_cycles < 32);
    data = rdata;
    if (rvalid === 1'b1) begin
      responses++;
      slverr += rresp === 2'b10;
    end
    #1;
    rready = 1'b0;
  endtask

  // ---- Samples -------------------------------------------------------------

  int cycles = 4000;
  int frame_start = 40;

  initial begin
    logic [31:0] random;
    void'($value$plusargs("cycles=%d", cycles));
    random = 32'h1D2C_3B4A;
    wait (cycle == frame_start);
    forever begin
      @(posedge clk_core);
      #(Period * 0.2);
      random = {random[30:0], random[31] ^ random[21] ^ random[1] ^ random[0]};
      smp_valid = 1'b1;
      smp_sof = cycle == frame_start + 1;
      smp_i = random[7:0];
      smp_q = random[15:8];
    end
  end

  // ---- Run -----------------------------------------------------------------

  initial begin
    logic [31:0] status;
    // The resets fall before the first edge and rise 20% into the cycle
    // after their eighth one. Checks begin with the release.
    #1 rst_n = 1'b0;
    repeat (ResetCycles + 1) @(posedge clk_core);
    #(Period * 0.2);
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (20) @(posedge clk_core);
    write(12'h034, 32'h0000_000F);
    read(12'h000, id_read);
    write(12'h100, 32'h0000_0001);
    read(12'h030, status);

    wait (cycle >= cycles);
    for (int s = 0; s < Signals; s++)
      $display("signal %s: %0d cycles, %0d unknown, %0d high, first unknown in cycle %0d",
               names[s], checked, unknown[s], high[s], unknown[s] ? first_bad[s] : -1);
    $display("axi: %0d responses, %0d SLVERR, ID %h", responses, slverr, id_read);
    $display("xcheck: %0d core cycles", cycle);
    $finish;
  end

endmodule
