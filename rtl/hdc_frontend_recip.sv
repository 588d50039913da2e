// ==========================================================================
// hdc_frontend_recip.sv  Serial divider for the segment reciprocal
// ==========================================================================

module hdc_frontend_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [10:0] divisor,
  output logic        done,
  output logic [17:0] quotient
);

  logic [10:0] remainder;
  logic [4:0]  steps;
  logic        busy;
  logic [11:0] shifted;
  logic        below;

  // Restoring division of 2^24 = 64 * 2^18. The remainder starts at 64,
  // below every legal divisor, and 18 steps give the quotient bits.
  assign shifted = {remainder, 1'b0};
  assign below   = (shifted < {1'b0, divisor});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      steps     <= '0;
      remainder <= '0;
      quotient  <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        steps     <= 5'd18;
        remainder <= 11'd64;
        quotient  <= '0;
      end else if (busy) begin
        if (below) begin
          remainder <= shifted[10:0];
          quotient  <= {quotient[16:0], 1'b0};
        end else begin
          remainder <= 11'(shifted - {1'b0, divisor});
          quotient  <= {quotient[16:0], 1'b1};
        end
        steps <= steps - 5'd1;
        if (steps == 5'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
