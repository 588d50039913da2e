// ==========================================================================
// hdc_cordic.sv  Pipelined arctangent, CORDIC_LATENCY = 7 cycles
// ==========================================================================

module hdc_cordic (
  input  logic               clk,
  input  logic               rst_n,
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

  // ---- Half-plane fold and iteration 0 --------------------------------------

  logic signed [17:0] x_wide;
  logic signed [17:0] y_wide;
  cordic_state_t      folded;
  cordic_state_t      stage [PAIR_STAGES+1];
  logic [PAIR_STAGES:0] stage_valid;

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

  always_ff @(posedge clk) begin
    stage[0] <= rotate(folded, 0);
  end

  // ---- Iterations 1 to 10, two a stage --------------------------------------

  for (genvar pair = 1; pair <= PAIR_STAGES; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      stage[pair] <= rotate(rotate(stage[pair-1], 2*pair - 1), 2*pair);
    end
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

  always_ff @(posedge clk) begin
    out_phase <= stage[PAIR_STAGES].z[15:4] + 12'(round_up);
  end

  // ---- Valid pipeline -------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[PAIR_STAGES-1:0], in_valid};
      out_valid   <= stage_valid[PAIR_STAGES];
    end
  end

endmodule
