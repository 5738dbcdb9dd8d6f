// Watches the control outputs of the top-level testbench for unknown values after reset.
`timescale 1ns/1ps

module known_outputs_tb;

  capua_mc_tb bench ();

  localparam int SIGNALS = 8;

  int min_cycles;
  int watched = 0;
  int first_unknown [SIGNALS] = '{default: -1};
  int unknown_count [SIGNALS] = '{default: 0};
  string signal_name [SIGNALS] = '{"voxel_ready", "vertex_valid", "vertex_keep", "triangle_valid",
                                   "triangle_keep", "lookup_req_valid", "lookup_rsp_ready", "reg_ack"};

  function automatic logic [SIGNALS-1:0] unknown_now();
    return {$isunknown(bench.reg_ack), $isunknown(bench.lookup_rsp_ready),
            $isunknown(bench.lookup_req_valid), $isunknown(bench.triangle_keep),
            $isunknown(bench.triangle_valid), $isunknown(bench.vertex_keep),
            $isunknown(bench.vertex_valid), $isunknown(bench.voxel_ready)};
  endfunction

  // Watching starts once both resets have been released and lasts to the end of the
  // testbench's run, later resets included. Outputs are read at the falling edge of clk,
  // when every register output has settled.
  initial begin
    logic [SIGNALS-1:0] unknown;
    if (!$value$plusargs("min_cycles=%d", min_cycles))
      min_cycles = 400;
    wait (bench.rst_n === 1'b1 && bench.rst_reg_n === 1'b1);
    forever begin
      @(negedge bench.clk);
      unknown = unknown_now();
      for (int s = 0; s < SIGNALS; s++)
        if (unknown[s]) begin
          unknown_count[s]++;
          if (first_unknown[s] < 0)
            first_unknown[s] = watched;
        end
      watched++;
    end
  end

  // RESULTS
  final begin
    int failed;
    failed = 0;
    for (int s = 0; s < SIGNALS; s++)
      if (unknown_count[s] == 0)
        $display("known    %s", signal_name[s]);
      else begin
        $display("UNKNOWN  %s in %0d cycles, first %0d cycles after reset", signal_name[s],
                 unknown_count[s], first_unknown[s]);
        failed++;
      end
    if (watched < min_cycles)
      $display("CONTROL OUTPUTS NOT CHECKED: the run ended %0d cycles after reset", watched);
    else if (failed == 0)
      $display("CONTROL OUTPUTS KNOWN for %0d cycles", watched);
    else
      $display("CONTROL OUTPUTS UNKNOWN: %0d of %0d over %0d cycles", failed, SIGNALS, watched);
  end

endmodule
