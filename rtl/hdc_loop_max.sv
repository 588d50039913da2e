// ==========================================================================
// hdc_loop_max.sv  Largest transform magnitude over one block
// ==========================================================================

module hdc_loop_max (
  input  logic             clk,
  input  logic             rst_n,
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

  // ---- Stage 1: magnitudes, 32 to 16 ----------------------------------------

  candidate_t leaf [32];
  candidate_t level1 [16];
  logic [4:0] block1;
  logic [4:0] block2;
  logic [1:0] valid_pipe;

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
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      level1[m] <= pick(leaf[2*m], leaf[2*m+1]);
    end
    block1 <= in_block;
  end

  // ---- Stage 2: 16 to 4 -----------------------------------------------------

  candidate_t level3 [4];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      level3[m] <= pick(pick(level1[4*m], level1[4*m+1]), pick(level1[4*m+2], level1[4*m+3]));
    end
    block2 <= block1;
  end

  // ---- Stage 3: 4 to 1 ------------------------------------------------------

  candidate_t left;
  candidate_t right;

  assign left  = pick(level3[0], level3[1]);
  assign right = pick(level3[2], level3[3]);

  always_ff @(posedge clk) begin
    if (right.magnitude > left.magnitude) begin
      out_index    <= right.index;
      out_negative <= right.negative;
    end else begin
      out_index    <= left.index;
      out_negative <= left.negative;
    end
    out_block <= block2;
  end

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

endmodule
