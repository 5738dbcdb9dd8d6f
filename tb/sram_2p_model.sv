`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] core_a;
  logic [31:0] core_b;

  // KIT MODEL
  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK (A_CLK), .A_MEN (A_MEN), .A_WEN (A_WEN), .A_REN (A_REN), .A_ADDR (A_ADDR), .A_DLY (A_DLY),
    .A_DIN (A_DIN), .A_DOUT (core_a), .A_BM (A_BM),
    .A_BIST_CLK (A_BIST_CLK), .A_BIST_EN (A_BIST_EN), .A_BIST_MEN (A_BIST_MEN), .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN), .A_BIST_ADDR (A_BIST_ADDR), .A_BIST_DIN (A_BIST_DIN), .A_BIST_BM (A_BIST_BM),
    .B_CLK (B_CLK), .B_MEN (B_MEN), .B_WEN (B_WEN), .B_REN (B_REN), .B_ADDR (B_ADDR), .B_DLY (B_DLY),
    .B_DIN (B_DIN), .B_DOUT (core_b), .B_BM (B_BM),
    .B_BIST_CLK (B_BIST_CLK), .B_BIST_EN (B_BIST_EN), .B_BIST_MEN (B_BIST_MEN), .B_BIST_WEN (B_BIST_WEN),
    .B_BIST_REN (B_BIST_REN), .B_BIST_ADDR (B_BIST_ADDR), .B_BIST_DIN (B_BIST_DIN), .B_BIST_BM (B_BIST_BM)
  );

  // STUCK BITS
  // The design writes on port A and reads on port B.
  logic       a_clock;
  logic       a_write;
  logic [7:0] a_address;
  logic       b_clock;
  logic       b_read;
  logic [7:0] b_address;

  assign a_clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_write   = A_BIST_EN ? A_BIST_MEN & A_BIST_WEN : A_MEN & A_WEN;
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign b_clock   = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_read    = B_BIST_EN ? B_BIST_MEN & B_BIST_REN & ~B_BIST_WEN : B_MEN & B_REN & ~B_WEN;
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;

  macro_fault #(
    .WIDTH (32)
  ) u_fault (
    .bist_en       (B_BIST_EN),
    .write_clk     (a_clock),
    .write         (a_write),
    .write_address (a_address),
    .read_clk      (b_clock),
    .read          (b_read),
    .address       (b_address),
    .core_data     (core_b),
    .data          (B_DOUT)
  );

  assign A_DOUT = core_a;

endmodule
