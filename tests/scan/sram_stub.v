// ==========================================================================
// sram_stub.v  SRAM stand-ins with unknown read data
// ==========================================================================

`timescale 1ns / 1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input               A_CLK,
  input               A_MEN,
  input               A_WEN,
  input               A_REN,
  input  [7:0]        A_ADDR,
  input  [63:0]       A_DIN,
  input               A_DLY,
  output [63:0]       A_DOUT,
  input  [63:0]       A_BM,
  input               A_BIST_CLK,
  input               A_BIST_EN,
  input               A_BIST_MEN,
  input               A_BIST_WEN,
  input               A_BIST_REN,
  input  [7:0]        A_BIST_ADDR,
  input  [63:0]       A_BIST_DIN,
  input  [63:0]       A_BIST_BM
);

  assign A_DOUT = {64{1'bx}};

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input               A_CLK,
  input               A_MEN,
  input               A_WEN,
  input               A_REN,
  input  [7:0]        A_ADDR,
  input  [47:0]       A_DIN,
  input               A_DLY,
  output [47:0]       A_DOUT,
  input  [47:0]       A_BM,
  input               A_BIST_CLK,
  input               A_BIST_EN,
  input               A_BIST_MEN,
  input               A_BIST_WEN,
  input               A_BIST_REN,
  input  [7:0]        A_BIST_ADDR,
  input  [47:0]       A_BIST_DIN,
  input  [47:0]       A_BIST_BM
);

  assign A_DOUT = {48{1'bx}};

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input               A_CLK,
  input               A_MEN,
  input               A_WEN,
  input               A_REN,
  input  [7:0]        A_ADDR,
  input  [31:0]       A_DIN,
  input               A_DLY,
  output [31:0]       A_DOUT,
  input  [31:0]       A_BM,
  input               A_BIST_CLK,
  input               A_BIST_EN,
  input               A_BIST_MEN,
  input               A_BIST_WEN,
  input               A_BIST_REN,
  input  [7:0]        A_BIST_ADDR,
  input  [31:0]       A_BIST_DIN,
  input  [31:0]       A_BIST_BM
);

  assign A_DOUT = {32{1'bx}};

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input               A_CLK,
  input               A_MEN,
  input               A_WEN,
  input               A_REN,
  input  [8:0]        A_ADDR,
  input  [63:0]       A_DIN,
  input               A_DLY,
  output [63:0]       A_DOUT,
  input  [63:0]       A_BM,
  input               A_BIST_CLK,
  input               A_BIST_EN,
  input               A_BIST_MEN,
  input               A_BIST_WEN,
  input               A_BIST_REN,
  input  [8:0]        A_BIST_ADDR,
  input  [63:0]       A_BIST_DIN,
  input  [63:0]       A_BIST_BM
);

  assign A_DOUT = {64{1'bx}};

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input               A_CLK,
  input               A_MEN,
  input               A_WEN,
  input               A_REN,
  input  [8:0]        A_ADDR,
  input  [31:0]       A_DIN,
  input               A_DLY,
  output [31:0]       A_DOUT,
  input  [31:0]       A_BM,
  input               A_BIST_CLK,
  input               A_BIST_EN,
  input               A_BIST_MEN,
  input               A_BIST_WEN,
  input               A_BIST_REN,
  input  [8:0]        A_BIST_ADDR,
  input  [31:0]       A_BIST_DIN,
  input  [31:0]       A_BIST_BM
);

  assign A_DOUT = {32{1'bx}};

endmodule
