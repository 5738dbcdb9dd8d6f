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

  // BIST INPUT REGISTERS
  // The BIST bundle is broadcast to all 24 macros across the die, so each
  // wrapper takes it through one register of its own at the macro.
  logic       bist_en_local;
  logic       bist_wr_local;
  logic       bist_rd_local;
  logic [7:0] bist_addr_local;
  logic       bist_value_local;
  logic       bist_clear_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_local    <= 1'b0;
      bist_wr_local    <= 1'b0;
      bist_rd_local    <= 1'b0;
      bist_clear_local <= 1'b0;
    end else begin
      bist_en_local    <= bist_en;
      bist_wr_local    <= bist_wr;
      bist_rd_local    <= bist_rd;
      bist_clear_local <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_local  <= bist_addr;
    bist_value_local <= bist_value;
  end

  logic [31:0] macro_dout;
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
    .A_BIST_EN   (bist_en_local),
    .A_BIST_MEN  (bist_wr_local),
    .A_BIST_WEN  (bist_wr_local),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr_local),
    .A_BIST_DIN  ({32{bist_value_local}}),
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
    .B_BIST_EN   (bist_en_local),
    .B_BIST_MEN  (bist_rd_local),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_rd_local),
    .B_BIST_ADDR (bist_addr_local),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_taken   <= 1'b0;
      check_pending <= 1'b0;
      value_taken   <= 1'b0;
      value_pending <= 1'b0;
    end else begin
      check_taken   <= bist_en_local & bist_rd_local;
      check_pending <= check_taken;
      value_taken   <= bist_value_local;
      value_pending <= value_taken;
    end
  end

  // The macro holds its output between reads, so the capture register loads
  // every cycle. An enable here would put a select on the read path, which
  // has only about 0.1 ns to spare at the slow corner.
  always_ff @(posedge clk) begin
    capture <= macro_dout;
  end

  assign rd_data = capture;

  // BIST COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_local) begin
      bist_fail <= 1'b0;
    end else if (check_pending && capture != {32{value_pending}}) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
