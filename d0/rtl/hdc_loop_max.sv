// ==========================================================================
// hdc_loop_max.sv  Largest transform magnitude over one block
// ==========================================================================

module hdc_loop_max (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             flush,
  input  logic             in_valid,
  input  logic [4:0]       in_block,
  input  logic [31:0][13:0] transform,
  output logic             out_valid,
  output logic [4:0]       out_block,
  output logic [4:0]       out_index,
  output logic             out_negative
);

  // The magnitude fits 13 bits: a block sums 32 values of at most 255.
  typedef struct packed {
    logic [12:0] magnitude;
    logic [4:0]  index;
    logic        negative;
  } candidate_t;

  // The lower index wins a tie, so the upper one must be strictly larger.
  function automatic candidate_t pick(input candidate_t lower, input candidate_t upper);
    if (upper.magnitude > lower.magnitude) begin
      return upper;
    end
    return lower;
  endfunction

  // ---- Valid pipeline -------------------------------------------------------

  logic [1:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      out_valid  <= 1'b0;
    end else if (flush) begin
      valid_pipe <= '0;
      out_valid  <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], in_valid};
      out_valid  <= valid_pipe[1];
    end
  end

  // ---- Stage clocks ---------------------------------------------------------

  // A block arrives once in 16 cycles while the loop reads, and each stage
  // takes an edge only in the cycle in which the stage before it holds that
  // block. A flush clears the valid bits alone, since nothing reads a stage
  // or the result without its valid bit.
  logic [2:0] stage_load;
  logic [2:0] stage_gclk;

  assign stage_load = {valid_pipe, in_valid};

  for (genvar k = 0; k < 3; k++) begin : g_gate
    hdc_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_load[k]),
      .test_en (test_en),
      .gclk    (stage_gclk[k])
    );
  end

  // ---- Stage 1: magnitudes, 32 to 16 ----------------------------------------

  // A winner's index is its position in the stage but for the low bits that
  // the picks chose, so the registers keep those bits alone. Position bits
  // in a gated register would be constants that synthesis removes, which
  // matches the RTL only once the register has been loaded.
  candidate_t  leaf [32];
  candidate_t  pair_winner [16];
  logic [12:0] level1_magnitude [16];
  logic        level1_index [16];
  logic        level1_negative [16];
  candidate_t  level1 [16];
  logic [4:0]  block1;
  logic [4:0]  block2;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      leaf[j].negative  = transform[j][13];
      leaf[j].index     = 5'(j);
      if (transform[j][13]) begin
        leaf[j].magnitude = 13'(-$signed(transform[j]));
      end else begin
        leaf[j].magnitude = transform[j][12:0];
      end
    end
    for (int m = 0; m < 16; m++) begin
      pair_winner[m] = pick(leaf[2*m], leaf[2*m+1]);
    end
  end

  always_ff @(posedge stage_gclk[0]) begin
    for (int m = 0; m < 16; m++) begin
      level1_magnitude[m] <= pair_winner[m].magnitude;
      level1_index[m]     <= pair_winner[m].index[0];
      level1_negative[m]  <= pair_winner[m].negative;
    end
    block1 <= in_block;
  end

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      level1[m].magnitude = level1_magnitude[m];
      level1[m].index     = {4'(m), level1_index[m]};
      level1[m].negative  = level1_negative[m];
    end
  end

  // ---- Stage 2: 16 to 4 -----------------------------------------------------

  candidate_t  quad_winner [4];
  logic [12:0] level3_magnitude [4];
  logic [2:0]  level3_index [4];
  logic        level3_negative [4];
  candidate_t  level3 [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      quad_winner[m] = pick(pick(level1[4*m], level1[4*m+1]), pick(level1[4*m+2], level1[4*m+3]));
    end
  end

  always_ff @(posedge stage_gclk[1]) begin
    for (int m = 0; m < 4; m++) begin
      level3_magnitude[m] <= quad_winner[m].magnitude;
      level3_index[m]     <= quad_winner[m].index[2:0];
      level3_negative[m]  <= quad_winner[m].negative;
    end
    block2 <= block1;
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      level3[m].magnitude = level3_magnitude[m];
      level3[m].index     = {2'(m), level3_index[m]};
      level3[m].negative  = level3_negative[m];
    end
  end

  // ---- Stage 3: 4 to 1 ------------------------------------------------------

  candidate_t left;
  candidate_t right;

  assign left  = pick(level3[0], level3[1]);
  assign right = pick(level3[2], level3[3]);

  always_ff @(posedge stage_gclk[2]) begin
    if (right.magnitude > left.magnitude) begin
      out_index    <= right.index;
      out_negative <= right.negative;
    end else begin
      out_index    <= left.index;
      out_negative <= left.negative;
    end
    out_block <= block2;
  end

endmodule
