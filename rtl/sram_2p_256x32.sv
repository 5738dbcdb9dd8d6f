// Two-port 256x32 SRAM macro with read capture register and BIST compare.
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_en,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [31:0] macro_dout;
  logic        read_taken;     // macro output valid this cycle
  logic        check_taken;    // BIST read valid this cycle
  logic        check_pending;  // capture holds a BIST read word
  logic        value_taken;
  logic        value_pending;
  logic [31:0] capture;

  // MACRO
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_wr),
    .A_BIST_WEN  (bist_wr),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_value}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_rd),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_rd),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken    <= 1'b0;
      check_taken   <= 1'b0;
      check_pending <= 1'b0;
      value_taken   <= 1'b0;
      value_pending <= 1'b0;
    end else begin
      read_taken    <= bist_en ? bist_rd : rd_en;
      check_taken   <= bist_en & bist_rd;
      check_pending <= check_taken;
      value_taken   <= bist_value;
      value_pending <= value_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      capture <= macro_dout;
    end
  end

  assign rd_data = capture;

  // BIST COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_pending && capture != {32{value_pending}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
