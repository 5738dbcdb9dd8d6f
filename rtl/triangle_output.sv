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

  // LANE QUEUES
  // Each lane sends into a queue of two triangles here, and the lane's ready
  // is a register that is high while the queue holds at most one. Beats are
  // formed from the queues alone, so no lane register reaches the port
  // registers in the same cycle, and a lane still sends one triangle a cycle.
  logic [3:0][1:0]  queued;         // triangles in each queue
  logic [3:0][95:0] lane_data;      // the queue's oldest triangle
  logic [3:0][95:0] lane_next;
  logic [3:0]       arriving;
  logic [3:0]       lane_has;       // the queue is not empty
  logic [3:0][1:0]  slot_rank;      // parked triangle that the slot would take

  assign arriving = tri_valid & tri_ready;

  // BEAT
  // Parked triangles go first to the slots of lanes that have nothing to
  // send, then to the others, whose triangles wait. The order depends only
  // on which queues hold triangles, so it is registered with them.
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
    for (int k = 0; k < 4; k++) begin
      parked_slot[k]   = parked_run[slot_rank[k]];
      parked_source[k] = slot_rank[k] + wait_rotate;
    end
  end

  assign lane_sent = {4{accepting}} & lane_has & ~parked_slot;
  assign offer     = accepting & ((|parked_slot) | (|lane_sent));
  assign beat_keep = parked_slot | lane_sent;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      beat_data[96*s +: 96] = parked_slot[s] ? wait_data[96*parked_source[s] +: 96] : lane_data[s];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued    <= '0;
      tri_ready <= '1;
      lane_has  <= '0;
      slot_rank <= {2'd3, 2'd2, 2'd1, 2'd0};
    end else begin
      logic [3:0] has;
      logic [1:0] rank;
      for (int l = 0; l < 4; l++) begin
        logic [1:0] count;
        count        = queued[l] + 2'(arriving[l]) - 2'(lane_sent[l]);
        queued[l]    <= count;
        tri_ready[l] <= (count < 2'd2);
        has[l]       = (count != 2'd0);
      end
      lane_has <= has;
      rank = '0;
      for (int k = 0; k < 4; k++) begin
        if (!has[k]) begin
          slot_rank[k] <= rank;
          rank = rank + 2'd1;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (has[k]) begin
          slot_rank[k] <= rank;
          rank = rank + 2'd1;
        end
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : queues
    logic first_clk;
    logic second_clk;

    clock_gate first_gate (
      .clk         (clk),
      .enable      (lane_sent[l] | (queued[l] == 2'd0)),
      .test_enable (test_enable),
      .gated_clk   (first_clk)
    );

    clock_gate second_gate (
      .clk         (clk),
      .enable      (arriving[l]),
      .test_enable (test_enable),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      lane_data[l] <= (queued[l] == 2'd2) ? lane_next[l] : tri_data[l];
    end

    always_ff @(posedge second_clk) begin
      lane_next[l] <= tri_data[l];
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
  // The port's ready goes to a register of its own, and the transfer is
  // counted from there, so the counter lags the port by two cycles. The
  // upper half takes an increment prepared a cycle ahead, which is always
  // ready because the lower half overflows at most once in 16,384 cycles.
  logic        ready_seen;
  logic [3:0]  keep_seen;
  logic [2:0]  sent_count;
  logic [16:0] low_sum;
  logic [15:0] high_next;

  assign low_sum = {1'b0, triangles_sent[15:0]} + 17'(sent_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen     <= 1'b0;
      keep_seen      <= '0;
      sent_count     <= '0;
      triangles_sent <= '0;
      high_next      <= 16'd1;
    end else begin
      ready_seen     <= triangle_ready;
      keep_seen      <= triangle_valid ? triangle_keep : 4'd0;
      sent_count     <= ready_seen ? 3'($countones(keep_seen)) : 3'd0;
      triangles_sent <= {low_sum[16] ? high_next : triangles_sent[31:16], low_sum[15:0]};
      high_next      <= triangles_sent[31:16] + 16'd1;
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
  high_half_ready : assert property (@(posedge clk) disable iff (!rst_n)
    !low_sum[16] || high_next == triangles_sent[31:16] + 16'd1);
  queue_kept : assert property (@(posedge clk) disable iff (!rst_n)
    (arriving & ~tri_ready) == '0 && queued[0] != 2'd3 && queued[1] != 2'd3 && queued[2] != 2'd3
    && queued[3] != 2'd3);
  queue_flags_kept : assert property (@(posedge clk) disable iff (!rst_n)
    lane_has == {queued[3] != 2'd0, queued[2] != 2'd0, queued[1] != 2'd0, queued[0] != 2'd0});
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
    || (triangle_valid && triangle_keep == $past(triangle_keep) && triangle_data === $past(triangle_data)));

endmodule
