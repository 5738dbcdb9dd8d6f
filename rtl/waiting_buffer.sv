// Parked triangles of face cubes in cube order, waiting for their lookup replies.
module waiting_buffer #(
  parameter int SLOTS = 16                         // triangles, a power of two
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // PARKING FROM THE EMIT LANES
  input  logic [3:0]            park_valid,
  input  logic [3:0]            park_first,
  input  logic [3:0][5:0]       park_order,         // face cubes numbered in cube order
  input  logic [3:0][2:0]       park_count,
  input  logic [3:0][2:0]       park_triangle,
  input  logic [3:0][3:0]       park_base,          // slot of triangle 0, after the first step
  input  logic [3:0][2:0][32:0] park_vertex,        // {waits, request number} or {0, index}
  input  logic [3:0][15:0]      park_asked,         // request numbers the cube asked for
  output logic [3:0]            park_grant,
  output logic [3:0][3:0]       park_grant_base,

  // REPLIES
  input  logic                  reply_valid,
  input  logic [3:0]            reply_seq,
  input  logic [31:0]           reply_data,
  output logic [15:0]           reply_ok,           // the asker's triangles can meet the deadline

  // PARKED TRIANGLES TO THE TRIANGLE PORT
  output logic                  wait_valid,
  output logic [3:0]            wait_keep,          // by slot number modulo four
  output logic [1:0]            wait_rotate,        // where the oldest one is
  output logic [383:0]          wait_data,
  input  logic                  wait_ready
);

  localparam int SW       = $clog2(SLOTS);
  localparam int DEADLINE = 8;                      // triangles behind the beat on offer

  // SLOTS
  // A face cube is admitted in cube order and takes one slot per triangle at
  // the tail. Its lane then writes its triangles there in any later cycles.
  logic [SLOTS-1:0]            written;
  logic [SLOTS-1:0][2:0][32:0] vertex;
  logic [SW:0]                 head;                // positions count modulo twice the slots
  logic [SW:0]                 tail;
  logic [5:0]                  next_order;

  // ADMISSION
  // The next face cube in cube order is admitted when all of its triangles
  // fit, and the one after it in the same cycle when both fit. The free
  // slots and the second order number are kept in registers, because the
  // grant reaches the lanes' stage 2 in the same cycle.
  logic [SW:0] room;
  logic [5:0]  order_after;                     // next_order + 1
  logic [3:0]  first_turn;
  logic [3:0]  second_turn;
  logic        first_here;
  logic        second_here;
  logic [2:0]  first_count;
  logic [2:0]  second_count;
  logic        admit_first;
  logic        admit_second;

  always_comb begin
    first_here   = 1'b0;
    second_here  = 1'b0;
    first_count  = '0;
    second_count = '0;
    for (int l = 0; l < 4; l++) begin
      first_turn[l]  = park_valid[l] & park_first[l] & (park_order[l] == next_order);
      second_turn[l] = park_valid[l] & park_first[l] & (park_order[l] == order_after);
      if (first_turn[l]) begin
        first_here  = 1'b1;
        first_count = park_count[l];
      end
      if (second_turn[l]) begin
        second_here  = 1'b1;
        second_count = park_count[l];
      end
    end
    admit_first  = first_here & ((SW+1)'(first_count) <= room);
    admit_second = admit_first & second_here & ((SW+1)'(first_count) + (SW+1)'(second_count) <= room);
    for (int l = 0; l < 4; l++) begin
      park_grant[l]      = (first_turn[l] & admit_first) | (second_turn[l] & admit_second);
      park_grant_base[l] = second_turn[l] ? tail[SW-1:0] + SW'(first_count) : tail[SW-1:0];
    end
  end

  logic [1:0] admitted;
  logic [3:0] admitted_count;

  assign admitted       = 2'(admit_first) + 2'(admit_second);
  assign admitted_count = (admit_first ? 4'(first_count) : 4'd0) + (admit_second ? 4'(second_count) : 4'd0);

  // END OF EACH ASKING CUBE
  // Every reply that a cube asked for notes where the cube's last triangle
  // sits, so that the reply waits until those triangles can leave in time.
  logic [15:0][SW:0] asker_end;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      logic [SW-1:0] start;
      start = park_grant_base[l] - tail[SW-1:0];
      if (park_grant[l]) begin
        for (int s = 0; s < 16; s++) begin
          if (park_asked[l][s]) begin
            asker_end[s] <= tail + {1'b0, start} + (SW+1)'(park_count[l]);
          end
        end
      end
    end
  end

  // WRITES AND REPLIES
  // A reply in the port register reaches a vertex written in the same cycle,
  // so no vertex can miss it.
  logic [3:0][2:0][32:0] arriving;
  logic [3:0]            later_step;   // a cube already admitted
  logic [3:0]            first_step;   // a cube with its turn, admitted or not
  logic [3:0]            writing;
  logic [3:0][SW-1:0]    target;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      later_step[l] = park_valid[l] & ~park_first[l] & (park_count[l] != 3'd0);
      first_step[l] = (first_turn[l] | second_turn[l]) & (park_count[l] != 3'd0);
      writing[l]    = later_step[l] | (first_step[l] & park_grant[l]);
      target[l]  = (park_first[l] ? park_grant_base[l] : park_base[l]) + SW'(park_triangle[l]);
      for (int j = 0; j < 3; j++) begin
        arriving[l][j] = park_vertex[l][j];
        if (park_vertex[l][j][32] && reply_valid && park_vertex[l][j][3:0] == reply_seq) begin
          arriving[l][j] = {1'b0, reply_data};
        end
      end
    end
  end

  // The steps are registered here and written into their slots a cycle
  // later, so that admission does not reach the slots in the same cycle.
  // Only steps that write are kept, so every kept step has a slot of its
  // own, and a reply in either cycle reaches its vertices.
  logic [3:0]            stored;
  logic [3:0][SW-1:0]    stored_target;
  logic [3:0][2:0][32:0] stored_vertex;
  logic [3:0][2:0][32:0] landing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= writing;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : step_registers
    logic step_clk;

    clock_gate step_gate (
      .clk         (clk),
      .enable      (writing[l]),
      .test_enable (test_enable),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
      stored_target[l] <= target[l];
      stored_vertex[l] <= arriving[l];
    end
  end

  logic [SLOTS-1:0]       hit;
  logic [SLOTS-1:0][1:0]  hit_lane;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int j = 0; j < 3; j++) begin
        landing[l][j] = stored_vertex[l][j];
        if (stored_vertex[l][j][32] && reply_valid && stored_vertex[l][j][3:0] == reply_seq) begin
          landing[l][j] = {1'b0, reply_data};
        end
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      hit[i]      = 1'b0;
      hit_lane[i] = '0;
      for (int l = 0; l < 4; l++) begin
        if (stored[l] && stored_target[l] == SW'(i)) begin
          hit[i]      = 1'b1;
          hit_lane[i] = hit_lane[i] | 2'(l);
        end
      end
    end
  end

  // Each vertex word has its own clock gate, so that it holds without a
  // feedback multiplexer.
  for (genvar i = 0; i < SLOTS; i++) begin : slot_words
    for (genvar j = 0; j < 3; j++) begin : vertex_words
      logic        catch;
      logic        word_clk;
      logic [32:0] word;

      assign catch = vertex[i][j][32] & reply_valid & (vertex[i][j][3:0] == reply_seq);

      clock_gate word_gate (
        .clk         (clk),
        .enable      (hit[i] | catch),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= hit[i] ? landing[hit_lane[i]][j] : {1'b0, reply_data};
      end

      assign vertex[i][j] = word;
    end
  end

  // HEAD
  // The next beat of parked triangles is formed a cycle ahead and held in
  // registers, so that the triangle output reads no logic of this unit. It
  // takes the complete triangles in a row from the head, or from behind the
  // beat on offer, up to four, and counts a vertex that the reply in the
  // port register answers as already caught, so the reply path keeps its
  // length. A beat on offer stays until the triangle output takes it, so
  // the output's ready only enables the register. The triangles go out by
  // slot number modulo four, so each output picks from four slots only, and
  // the triangle at the head is the one at wait_rotate.
  logic [SLOTS-1:0] complete;
  logic [3:0]       ready_run;
  logic [3:0]       beat_keep;
  logic [383:0]     beat_data;
  logic [2:0]       offered;        // triangles in the beat register
  logic [2:0]       sent_count;
  logic [SW:0]      start;          // the head, behind the beat on offer

  assign sent_count = (wait_valid & wait_ready) ? offered : 3'd0;

  always_comb begin
    logic run;
    for (int i = 0; i < SLOTS; i++) begin
      complete[i] = written[i];
      for (int j = 0; j < 3; j++) begin
        complete[i] = complete[i] & (~vertex[i][j][32] | (reply_valid & (vertex[i][j][3:0] == reply_seq)));
      end
    end
    run = 1'b1;
    for (int s = 0; s < 4; s++) begin
      logic [SW-1:0] position;
      position     = start[SW-1:0] + SW'(s);
      run          = run & complete[position] & ((SW+1)'(s) < tail - start);
      ready_run[s] = run;
    end
    for (int b = 0; b < 4; b++) begin
      logic [1:0]    step;
      logic [SW-1:0] position;
      step         = 2'(b) - start[1:0];
      position     = start[SW-1:0] + SW'(step);
      beat_keep[b] = ready_run[step];
      for (int j = 0; j < 3; j++) begin
        logic [32:0] word;
        word = vertex[position][j];
        beat_data[96*b + 32*j +: 32] = word[32] ? reply_data : word[31:0];
      end
    end
  end

  logic beat_load;

  assign beat_load = wait_ready | ~wait_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      offered    <= '0;
      start      <= '0;
    end else if (beat_load) begin
      wait_valid <= ready_run[0];
      offered    <= 3'($countones(ready_run));
      start      <= start + (SW+1)'($countones(ready_run));
    end
  end

  logic beat_clk;

  clock_gate beat_gate (
    .clk         (clk),
    .enable      (beat_load & ready_run[0]),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    wait_keep   <= beat_keep;
    wait_rotate <= start[1:0];
    wait_data   <= beat_data;
  end

  // WRITTEN FRONT
  // Slots from the head up to the first one not yet written. A reply whose
  // asker ends inside it and within the deadline can be taken, because every
  // triangle ahead of that end then waits only for earlier replies. The end
  // of the front is registered for timing. It only moves on, and the head
  // never passes it, so the registered end is a safe bound.
  //
  // The deadline counts from behind the beat on offer. The triangle port's
  // skid register can fill on the reply's own edge, and the port and skid
  // beats then leave ahead of the beat on offer, so only two more beats fit
  // in the five cycles.
  logic [SW:0] front_end;
  logic [SW:0] front_end_seen;

  // Slots outside the buffer are never marked written, so the first slot
  // not written at or after the head, found by two priority searches, is
  // the end. A slot that a kept step writes in this cycle counts as written.
  // With every slot written the buffer is full and ends at the tail.
  always_comb begin
    logic [SLOTS-1:0] open_slots;
    logic [SLOTS-1:0] open_ahead;
    logic [SW-1:0]    first;
    logic [SW-1:0]    ahead;
    open_slots = ~(written | hit);
    for (int i = 0; i < SLOTS; i++) begin
      open_ahead[i] = open_slots[i] & (SW'(i) >= head[SW-1:0]);
    end
    first = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (open_slots[i]) first = SW'(i);
    end
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (open_ahead[i]) first = SW'(i);
    end
    ahead     = first - head[SW-1:0];
    front_end = (open_slots == '0) ? tail : head + (SW+1)'(ahead);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_end_seen <= '0;
    end else begin
      front_end_seen <= front_end;
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [SW:0] distance;
      logic [SW:0] behind_offer;
      distance     = asker_end[s] - head;
      behind_offer = asker_end[s] - start;
      reply_ok[s]  = (distance <= front_end_seen - head) & (behind_offer <= (SW+1)'(DEADLINE));
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      room        <= (SW+1)'(SLOTS);
      next_order  <= '0;
      order_after <= 6'd1;
      written     <= '0;
    end else begin
      tail        <= tail + (SW+1)'(admitted_count);
      room        <= room + (SW+1)'(sent_count) - (SW+1)'(admitted_count);
      next_order  <= next_order + 6'(admitted);
      order_after <= order_after + 6'(admitted);
      head        <= head + (SW+1)'(sent_count);
      for (int i = 0; i < SLOTS; i++) begin
        logic [SW-1:0] offset;
        offset = SW'(i) - head[SW-1:0];
        if ((SW+1)'(offset) < (SW+1)'(sent_count)) begin
          written[i] <= 1'b0;
        end
        if (hit[i]) begin
          written[i] <= 1'b1;
        end
      end
    end
  end

  // CHECKS
  logic             clash;          // two kept steps for one slot
  logic [SLOTS-1:0] in_buffer;

  always_comb begin
    clash = 1'b0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        clash = clash | (stored[a] & stored[b] & (stored_target[a] == stored_target[b]));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [SW-1:0] offset;
      offset       = SW'(i) - head[SW-1:0];
      in_buffer[i] = (SW+1)'(offset) < tail - head;
    end
  end

  two_admissions : assert property (@(posedge clk) disable iff (!rst_n)
    $countones(park_grant) <= 2);
  room_kept : assert property (@(posedge clk) disable iff (!rst_n)
    room == (SW+1)'(SLOTS) - (tail - head) && order_after == next_order + 6'd1);
  inside_fifo : assert property (@(posedge clk) disable iff (!rst_n)
    tail - head <= (SW+1)'(SLOTS));
  one_step_a_slot : assert property (@(posedge clk) disable iff (!rst_n)
    !clash);
  outside_not_written : assert property (@(posedge clk) disable iff (!rst_n)
    (written & ~in_buffer) == '0);
  start_behind_beat : assert property (@(posedge clk) disable iff (!rst_n)
    start == head + (wait_valid ? (SW+1)'(offered) : '0));
  front_ahead_of_head : assert property (@(posedge clk) disable iff (!rst_n)
    front_end_seen - head <= front_end - head);
  reply_within_two_beats : assert property (@(posedge clk) disable iff (!rst_n)
    !reply_valid || asker_end[reply_seq] - start <= (SW+1)'(DEADLINE));

endmodule
