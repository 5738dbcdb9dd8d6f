// Triangle port register, with the parked triangles ahead of one triangle per emit lane.
module triangle_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // EMIT LANES, lane l in slot l
  input  logic [3:0]       tri_valid,
  input  logic [3:0][95:0] tri_data,
  output logic [3:0]       tri_ready,

  // PARKED TRIANGLES, oldest at wait_rotate
  input  logic             wait_valid,
  input  logic [3:0]       wait_keep,
  input  logic [1:0]       wait_rotate,
  input  logic [383:0]     wait_data,
  output logic             wait_ready,

  // TRIANGLE PORT
  output logic             triangle_valid,
  input  logic             triangle_ready,
  output logic [3:0]       triangle_keep,
  output logic [383:0]     triangle_data,

  output logic [31:0]      triangles_sent
);

  // BEAT
  // Parked triangles go first to the slots of lanes that have nothing to
  // send, then to the others, whose lanes wait.
  logic            accepting;
  logic [3:0]      parked_run;      // more than k parked triangles wait
  logic [3:0]      parked_slot;
  logic [3:0][1:0] parked_source;   // parked output placed in each slot
  logic [3:0]      lane_sent;
  logic            offer;
  logic [3:0]      beat_keep;
  logic [383:0]    beat_data;

  assign wait_ready = accepting;

  // The parked triangles form a run from wait_rotate, so the run is read
  // from the keep bits instead of counting them.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      parked_run[k] = wait_valid & wait_keep[2'(k) + wait_rotate];
    end
  end

  always_comb begin
    logic [2:0] rank;
    rank = '0;
    for (int s = 0; s < 4; s++) begin
      parked_source[s] = rank[1:0] + wait_rotate;
      parked_slot[s]   = 1'b0;
      if (!tri_valid[s]) begin
        parked_slot[s] = parked_run[rank[1:0]];
        rank           = rank + 3'd1;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (tri_valid[s]) begin
        parked_source[s] = rank[1:0] + wait_rotate;
        parked_slot[s]   = parked_run[rank[1:0]];
        rank             = rank + 3'd1;
      end
    end
  end

  assign tri_ready = {4{accepting}} & ~parked_slot;
  assign lane_sent = tri_valid & ~parked_slot;
  assign offer     = accepting & ((|parked_slot) | (|lane_sent));
  assign beat_keep = parked_slot | lane_sent;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      beat_data[96*s +: 96] = parked_slot[s] ? wait_data[96*parked_source[s] +: 96] : tri_data[s];
    end
  end

  // PORT AND SKID REGISTERS
  // triangle_ready reaches these registers only. A beat formed while the port
  // stalls waits in the skid register, and no beat is formed while that is
  // full. The skid loads on every cycle that it is empty.
  logic         port_free;
  logic         skid_valid;
  logic [3:0]   skid_keep;
  logic [383:0] skid_data;
  logic         port_clk;
  logic         skid_clk;

  assign port_free = ~triangle_valid | triangle_ready;
  assign accepting = ~skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triangle_valid <= 1'b0;
      skid_valid     <= 1'b0;
    end else begin
      if (port_free) begin
        triangle_valid <= skid_valid | offer;
      end
      skid_valid <= ~port_free & (skid_valid | offer);
    end
  end

  // TRIANGLE COUNT
  // A transfer is counted a cycle later, so that the port's ready reaches
  // no adder.
  logic [2:0] sent_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_count     <= '0;
      triangles_sent <= '0;
    end else begin
      sent_count     <= (triangle_valid & triangle_ready) ? 3'($countones(triangle_keep)) : 3'd0;
      triangles_sent <= triangles_sent + 32'(sent_count);
    end
  end

  clock_gate port_gate (
    .clk         (clk),
    .enable      (port_free),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  clock_gate skid_gate (
    .clk         (clk),
    .enable      (accepting),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    triangle_keep <= skid_valid ? skid_keep : beat_keep;
    triangle_data <= skid_valid ? skid_data : beat_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_keep <= beat_keep;
    skid_data <= beat_data;
  end

  // CHECKS
  keep_never_empty : assert property (@(posedge clk) disable iff (!rst_n)
    !triangle_valid || triangle_keep != 4'd0);
  skid_behind_port : assert property (@(posedge clk) disable iff (!rst_n)
    !skid_valid || triangle_valid);
  logic [3:0] keep_in_order;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      keep_in_order[r] = wait_keep[2'(r) + wait_rotate];
    end
  end

  parked_in_front : assert property (@(posedge clk) disable iff (!rst_n)
    !wait_valid || keep_in_order == 4'b0001 || keep_in_order == 4'b0011 || keep_in_order == 4'b0111
    || keep_in_order == 4'b1111);
  held_until_taken : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(triangle_valid && !triangle_ready)
    || (triangle_valid && triangle_keep == $past(triangle_keep) && triangle_data == $past(triangle_data)));

endmodule
