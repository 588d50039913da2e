// ==========================================================================
// hdc_cordic.sv  Pipelined arctangent, CORDIC_LATENCY = 7 cycles
// ==========================================================================

module hdc_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               in_valid,
  input  logic signed [13:0] in_x,
  input  logic signed [13:0] in_y,
  output logic               out_valid,
  output logic        [11:0] out_phase
);

  localparam int CORDIC_LATENCY = 7;
  localparam int PAIR_STAGES    = CORDIC_LATENCY - 2;

  typedef struct packed {
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic        [15:0] z;
  } cordic_state_t;

  // ---- Micro-rotation -------------------------------------------------------

  function automatic logic [15:0] angle(input int step);
    case (step)
      0:       angle = 16'd8192;
      1:       angle = 16'd4836;
      2:       angle = 16'd2555;
      3:       angle = 16'd1297;
      4:       angle = 16'd651;
      5:       angle = 16'd326;
      6:       angle = 16'd163;
      7:       angle = 16'd81;
      8:       angle = 16'd41;
      9:       angle = 16'd20;
      10:      angle = 16'd10;
      default: angle = 16'd5;
    endcase
  endfunction

  function automatic cordic_state_t rotate(input cordic_state_t state, input int step);
    cordic_state_t next;
    if (state.y >= 0) begin
      next.x = state.x + (state.y >>> step);
      next.y = state.y - (state.x >>> step);
      next.z = state.z + angle(step);
    end else begin
      next.x = state.x - (state.y >>> step);
      next.y = state.y + (state.x >>> step);
      next.z = state.z - angle(step);
    end
    return next;
  endfunction

  // ---- Valid pipeline -------------------------------------------------------

  logic [PAIR_STAGES:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[PAIR_STAGES-1:0], in_valid};
      out_valid   <= stage_valid[PAIR_STAGES];
    end
  end

  // ---- Stage clocks ---------------------------------------------------------

  // The x and y of a stage, and the phase register after the last stage,
  // take an edge only when the stage before them holds an input. Nothing
  // reads a stage or the phase without its valid bit, and the valid bits
  // run on the free clock.
  logic [PAIR_STAGES+1:0] stage_load;
  logic [PAIR_STAGES+1:0] stage_gclk;

  assign stage_load = {stage_valid, in_valid};

  for (genvar k = 0; k <= PAIR_STAGES + 1; k++) begin : g_gate
    hdc_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_load[k]),
      .test_en (test_en),
      .gclk    (stage_gclk[k])
    );
  end

  // ---- Half-plane fold ------------------------------------------------------

  logic signed [17:0] x_wide;
  logic signed [17:0] y_wide;
  cordic_state_t      folded;
  cordic_state_t      stage [PAIR_STAGES+1];

  always_comb begin
    x_wide = 18'(in_x);
    y_wide = 18'(in_y);
    if (in_x < 0) begin
      folded.x = (-x_wide) <<< 2;
      folded.y = (-y_wide) <<< 2;
      folded.z = 16'd32768;
    end else begin
      folded.x = x_wide <<< 2;
      folded.y = y_wide <<< 2;
      folded.z = 16'd0;
    end
  end

  // ---- Iteration 0, then iterations 1 to 10, two a stage --------------------

  // x and y take the stage's gated clock, and z the free one. Several bits
  // of z are constants that synthesis removes, which matches the RTL only
  // once the register has been loaded, and the free clock loads it in the
  // first cycle. Each stage has registers of its own, so that no array is
  // written on several clocks.
  for (genvar k = 0; k <= PAIR_STAGES; k++) begin : g_stage
    cordic_state_t      next;
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic        [15:0] z;

    if (k == 0) begin : g_first
      assign next = rotate(folded, 0);
    end else begin : g_pair
      assign next = rotate(rotate(stage[k-1], 2*k - 1), 2*k);
    end

    always_ff @(posedge stage_gclk[k]) begin
      x <= next.x;
      y <= next.y;
    end

    always_ff @(posedge clk) begin
      z <= next.z;
    end

    assign stage[k] = {x, y, z};
  end

  // ---- Iteration 11 and rounding --------------------------------------------

  // Only z matters after the last micro-rotation. Its step of +-5 and the
  // rounding constant 8 add 13 or 3, so only the carry into bit 4 is needed.
  logic round_up;

  always_comb begin
    if (stage[PAIR_STAGES].y >= 0) begin
      round_up = stage[PAIR_STAGES].z[3:0] >= 4'd3;
    end else begin
      round_up = stage[PAIR_STAGES].z[3:0] >= 4'd13;
    end
  end

  always_ff @(posedge stage_gclk[PAIR_STAGES+1]) begin
    out_phase <= stage[PAIR_STAGES].z[15:4] + 12'(round_up);
  end

endmodule
