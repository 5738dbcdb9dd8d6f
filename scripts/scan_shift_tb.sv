// Scan shift through every chain of a layout netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 20.0;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  capua_mc dut (
    .clk              (clk),
    .clk_reg          (clk_reg),
    .rst_n            (1'b1),
    .rst_reg_n        (1'b1),
    .voxel_valid      (1'b0),
    .voxel_ready      (),
    .voxel_first      (1'b0),
    .voxel_data       (128'h0),
    .vertex_valid     (),
    .vertex_ready     (1'b0),
    .vertex_keep      (),
    .vertex_data      (),
    .triangle_valid   (),
    .triangle_ready   (1'b0),
    .triangle_keep    (),
    .triangle_data    (),
    .lookup_req_valid (),
    .lookup_req_ready (1'b0),
    .lookup_req_data  (),
    .lookup_rsp_valid (1'b0),
    .lookup_rsp_ready (),
    .lookup_rsp_data  (32'h0),
    .reg_req          (1'b0),
    .reg_ack          (),
    .reg_write        (1'b0),
    .reg_addr         (8'h0),
    .reg_wdata        (32'h0),
    .reg_rdata        (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  int length [CHAINS];
  int longest;
  int flush;
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int arrival [CHAINS];
  int compared [CHAINS];

  // PATTERN
  // A walking one, a walking zero and a pseudo-random run seeded by the chain's
  // number, each as long as the chain. A wrong length, a stuck bit and two chains
  // swapped at equal lengths all show.
  logic pattern [CHAINS][$];

  task automatic build_pattern(int chain);
    logic [15:0] state;
    pattern[chain].delete();
    pattern[chain].push_back(1'b1);
    repeat (length[chain])
      pattern[chain].push_back(1'b0);
    pattern[chain].push_back(1'b0);
    repeat (length[chain])
      pattern[chain].push_back(1'b1);
    state = 16'hACE1 ^ 16'(chain * 16'h1F35);
    repeat (length[chain]) begin
      pattern[chain].push_back(state[0]);
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endtask

  function automatic logic pattern_bit(int chain, int position);
    if (position < 0 || position >= pattern[chain].size())
      return 1'b0;
    return pattern[chain][position];
  endfunction

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) clk_reg = ~clk_reg;

  initial begin
    int cycles;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]))
        $fatal(1, "no length for chain %0d", c);
      if (length[c] > longest)
        longest = length[c];
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      arrival[c] = -1;
      compared[c] = 0;
      build_pattern(c);
    end

    // Zeros first, so that the power-up contents have left every chain before any
    // output is judged.
    flush = longest + 16;
    cycles = flush + 4 * longest + 8;

    // SHIFT
    // Inputs change on the falling edge, and outputs are read just before it.
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern_bit(c, k - flush);
      @(posedge clk);
      #(HALF_PERIOD - 1.0);
      for (int c = 0; c < CHAINS; c++) begin
        int position;
        logic expected;
        position = k - flush - length[c] + 1;
        if (k >= flush && scan_out[c] === 1'b1 && arrival[c] < 0)
          arrival[c] = k - flush + 1;
        if (position < 0 || position >= pattern[c].size())
          continue;
        expected = pattern_bit(c, position);
        compared[c]++;
        if (scan_out[c] !== expected) begin
          mismatches[c]++;
          if (first_mismatch[c] < 0)
            first_mismatch[c] = position;
        end
      end
      @(negedge clk);
    end

    // RESULTS
    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d length %0d arrival %0d compared %0d mismatches %0d first %0d",
               c, length[c], arrival[c], compared[c], mismatches[c], first_mismatch[c]);
    $display("shift done");
    $finish;
  end

endmodule
