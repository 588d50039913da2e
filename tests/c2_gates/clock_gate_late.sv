// ==========================================================================
// clock_gate_late.sv  Clock gate that loses its enable's first cycle
// ==========================================================================

// Stands in for one hdc_clock_gate of a mutant. With LATE set, the enable
// is ANDed with its own copy one free-clock cycle later, so that the first
// cycle of every run of it being high gives no edge.
module hdc_clock_gate_late #(
  parameter bit LATE = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic en_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_delayed <= 1'b0;
    end else begin
      en_delayed <= en;
    end
  end

  hdc_clock_gate u_gate (
    .clk     (clk),
    .en      (LATE ? en & en_delayed : en),
    .test_en (test_en),
    .gclk    (gclk)
  );

endmodule
