// ==========================================================================
// cells_extra.v  Clock gate model that Liberty leaves out
// ==========================================================================

`timescale 1ns / 1ps

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE, CLK, SCE;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
