`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] core_a;

  // KIT MODEL
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK (A_CLK), .A_MEN (A_MEN), .A_WEN (A_WEN), .A_REN (A_REN), .A_ADDR (A_ADDR), .A_DLY (A_DLY),
    .A_DIN (A_DIN), .A_DOUT (core_a), .A_BM (A_BM),
    .A_BIST_CLK (A_BIST_CLK), .A_BIST_EN (A_BIST_EN), .A_BIST_MEN (A_BIST_MEN), .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN), .A_BIST_ADDR (A_BIST_ADDR), .A_BIST_DIN (A_BIST_DIN), .A_BIST_BM (A_BIST_BM)
  );

  // STUCK BITS
  logic       clock;
  logic       write;
  logic       read;
  logic [7:0] address;

  assign clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign write   = A_BIST_EN ? A_BIST_MEN & A_BIST_WEN : A_MEN & A_WEN;
  assign read    = A_BIST_EN ? A_BIST_MEN & A_BIST_REN & ~A_BIST_WEN : A_MEN & A_REN & ~A_WEN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  macro_fault #(
    .WIDTH (64)
  ) u_fault (
    .bist_en       (A_BIST_EN),
    .write_clk     (clock),
    .write         (write),
    .write_address (address),
    .read_clk      (clock),
    .read          (read),
    .address       (address),
    .core_data     (core_a),
    .data          (A_DOUT)
  );

endmodule
