// ==========================================================================
// queue_trace.sv  Cycles with a word operation in the issue queue
// ==========================================================================

`timescale 1ns/1ps

// A third top beside the bench. It counts the core cycles in which the
// accumulator's queue holds an operation at its head, and names the first
// by the bench's cycle count.
module queue_trace;

  int held = 0;
  int first = -1;

  always @(posedge hdc_tb.dut.u_accum.clk) begin
    if (hdc_tb.dut.u_accum.queue_valid[0] === 1'b1) begin
      if (held == 0) first = hdc_tb.cycle;
      held++;
    end
  end

  final $display("queue trace: %0d cycles held, first in cycle %0d", held, first);

endmodule
