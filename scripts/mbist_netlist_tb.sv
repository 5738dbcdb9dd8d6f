`timescale 1ns/1ps

module mbist_netlist_tb;

  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h06;
  localparam logic [7:0] REG_BIST_STATUS = 8'h07;
  localparam int BIST_LIMIT = 20000;     // core cycles, against 2,650 on the RTL
  localparam int ACK_LIMIT = 200;        // register cycles

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic voxel_ready;
  logic vertex_valid;
  logic [7:0] vertex_keep;
  logic [511:0] vertex_data;
  logic triangle_valid;
  logic [3:0] triangle_keep;
  logic [383:0] triangle_data;
  logic lookup_req_valid;
  logic [47:0] lookup_req_data;
  logic lookup_rsp_ready;
  logic [15:0] scan_out;

  // Streams idle, scan and test mode off
  capua_mc dut (
    .clk              (clk),
    .clk_reg          (clk_reg),
    .rst_n            (rst_n),
    .rst_reg_n        (rst_reg_n),
    .voxel_valid      (1'b0),
    .voxel_ready      (voxel_ready),
    .voxel_first      (1'b0),
    .voxel_data       (128'h0),
    .vertex_valid     (vertex_valid),
    .vertex_ready     (1'b1),
    .vertex_keep      (vertex_keep),
    .vertex_data      (vertex_data),
    .triangle_valid   (triangle_valid),
    .triangle_ready   (1'b1),
    .triangle_keep    (triangle_keep),
    .triangle_data    (triangle_data),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_ready (1'b1),
    .lookup_req_data  (lookup_req_data),
    .lookup_rsp_valid (1'b0),
    .lookup_rsp_ready (lookup_rsp_ready),
    .lookup_rsp_data  (32'h0),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out)
  );

  // CLOCKS
  // The register clock is offset so that its edges never meet the core clock's.
  always #3.125 clk = ~clk;

  initial begin
    #3.3;
    forever #20.0 clk_reg = ~clk_reg;
  end

  int core_cycles = 0;
  always @(posedge clk)
    core_cycles <= core_cycles + 1;

  // REGISTER PORT
  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] result);
    int waited;
    @(posedge clk_reg);
    #1.0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    result = reg_rdata;
    #1.0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    if (waited >= ACK_LIMIT) begin
      $display("MBIST FAIL: no reg_ack for register 0x%02h", address);
      $finish;
    end
  endtask

  initial begin
    logic [31:0] data;
    int start;

    // Resets
    repeat (24) @(posedge clk);
    #1.1;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk);
    #1.3;
    rst_n = 1'b1;
    repeat (16) @(posedge clk);

    // BIST from the register port
    access(1'b1, REG_BIST_CONTROL, 32'h1, data);
    start = core_cycles;
    do begin
      access(1'b0, REG_BIST_STATUS, 32'h0, data);
    end while (data[0] !== 1'b1 && core_cycles - start < BIST_LIMIT);
    $display("BIST_STATUS 0x%08h after %0d core cycles", data, core_cycles - start);
    access(1'b0, REG_STATUS, 32'h0, data);
    $display("STATUS 0x%08h", data);
    $finish;
  end

endmodule
