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

  // CUBES THAT ASK FOR NO NUMBER, AS WALKED
  input  logic [1:0]            walk_reader,
  input  logic [1:0][3:0]       walk_reader_seq,    // the last number asked before the cube

  // REPLIES
  input  logic                  reply_valid,
  input  logic [3:0]            reply_seq,
  input  logic [31:0]           reply_data,
  output logic [15:0]           reply_ok,           // the triangles it completes can meet the deadline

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

  // CUBES THAT ASK FOR NO NUMBER
  // Triangles leave in cube order, so a cube that asks for no number is
  // complete only with the last number of the asking cube admitted before
  // it, whichever numbers it reads. Each number notes where the last such
  // cube ends, and the deadline covers that end as it covers the asker's.
  // Admissions are registered and noted a cycle later, to keep loads off
  // the grant.
  logic [15:0][SW:0] reader_end;
  logic [15:0]       reader_noted;      // reader_end belongs to the number's present ask
  logic [3:0]        last_asked;        // last number of the last asking cube admitted
  logic [3:0]        lane_asks;
  logic [3:0][3:0]   lane_last;         // the lane's last number, when it asks
  logic [1:0]        turn_asks;         // by turn, the first cube and the second
  logic [1:0][3:0]   turn_last;
  logic [1:0]        admitted_seen;     // registered from here on
  logic [1:0]        asks_seen;
  logic [1:0][3:0]   last_seen;
  logic [SW:0]       tail_seen;
  logic [1:0][2:0]   count_seen;
  logic [1:0][SW:0]  end_seen;
  logic [1:0]        noting;            // admitted cubes that ask for no number
  logic [1:0][3:0]   noting_seq;        // the last number asked before each
  logic [3:0]        asked_through;     // last number asked by the cubes seen

  // The numbers of one cube run on, so its last one ends the run.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_asks[l] = park_asked[l] != '0;
      lane_last[l] = '0;
      for (int s = 0; s < 16; s++) begin
        if (park_asked[l][s] && !park_asked[l][(s + 1) % 16]) lane_last[l] = lane_last[l] | 4'(s);
      end
    end
    turn_asks = '0;
    turn_last = '0;
    for (int l = 0; l < 4; l++) begin
      if (first_turn[l]) begin
        turn_asks[0] = lane_asks[l];
        turn_last[0] = lane_last[l];
      end
      if (second_turn[l]) begin
        turn_asks[1] = lane_asks[l];
        turn_last[1] = lane_last[l];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admitted_seen <= '0;
    end else begin
      admitted_seen <= {admit_second, admit_first};
    end
  end

  always_ff @(posedge clk) begin
    asks_seen  <= turn_asks;
    last_seen  <= turn_last;
    tail_seen  <= tail;
    count_seen <= {second_count, first_count};
  end

  always_comb begin
    end_seen[0]   = tail_seen + (SW+1)'(count_seen[0]);
    end_seen[1]   = tail_seen + (SW+1)'(count_seen[0]) + (SW+1)'(count_seen[1]);
    noting        = admitted_seen & ~asks_seen;
    noting_seq[0] = last_asked;
    noting_seq[1] = (admitted_seen[0] && asks_seen[0]) ? last_seen[0] : last_asked;
    asked_through = (admitted_seen[1] && asks_seen[1]) ? last_seen[1] : noting_seq[1];
  end

  always_ff @(posedge clk) begin
    for (int turn = 0; turn < 2; turn++) begin
      if (noting[turn]) begin
        reader_end[noting_seq[turn]] <= end_seen[turn];
      end
    end
  end

  // The numbers asked by the cubes seen run on from the last one before
  // them, and a new ask drops the note of an earlier one. A reader seen with
  // them comes after its asker, so its note stays.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_asked   <= 4'd15;            // the number before the first
      reader_noted <= '0;
    end else begin
      logic [15:0] noted;
      noted = reader_noted;
      for (int s = 0; s < 16; s++) begin
        if (4'(4'(s) - last_asked - 4'd1) < 4'(asked_through - last_asked)) noted[s] = 1'b0;
      end
      for (int turn = 0; turn < 2; turn++) begin
        if (noting[turn]) noted[noting_seq[turn]] = 1'b1;
      end
      reader_noted <= noted;
      last_asked   <= asked_through;
    end
  end

  // CUBES STILL TO BE ADMITTED
  // A reply waits until every cube that it completes and that asks for no
  // number, walked so far, is admitted and noted. A cube walked after the
  // verdict reaches the buffer only after the reply, because the walk takes
  // four cycles to the buffer and the verdict two to the port.
  logic [15:0][3:0] readers_due;
  logic [15:0]      readers_waiting;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      readers_waiting[s] = readers_due[s] != '0;
      for (int h = 0; h < 2; h++) begin
        if (walk_reader[h] && walk_reader_seq[h] == 4'(s)) readers_waiting[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readers_due <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        logic [3:0] due;
        due = readers_due[s];
        for (int h = 0; h < 2; h++) begin
          if (walk_reader[h] && walk_reader_seq[h] == 4'(s)) due = due + 4'd1;
        end
        for (int turn = 0; turn < 2; turn++) begin
          if (noting[turn] && noting_seq[turn] == 4'(s)) due = due - 4'd1;
        end
        readers_due[s] <= due;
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
  // asker ends inside it can be taken, because every triangle ahead of that
  // end then waits only for earlier replies. A cube that asks for no number
  // is admitted at least four cycles before the reply and writes one slot
  // a cycle, so its slots are written in time without it. The end of the
  // front is registered for timing. It only moves on, and the head never
  // passes it, so the registered end is a safe bound.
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

  // STUCK HEAD
  // When the first triangle behind the beat on offer waits, it waits for the
  // next reply, and nothing behind it moves until that reply is taken. A
  // cube still beyond the deadline then never comes closer, so the reply is
  // taken once the beat on offer has gone. The beat register then loads at
  // the edge after the reply whatever the port held, and its three beats
  // cover twelve slots, as many as an asker and one cube after it take. If
  // no beat is on offer and the next cube in turn does not fit either, the
  // cubes still to be admitted wait for the reply, so it does not wait for
  // them. Both hold until the reply, so they are registered.
  logic       stuck;
  logic       crowded;
  logic [3:0] stuck_seq;            // the reply that the head waits for

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stuck   <= 1'b0;
      crowded <= 1'b0;
    end else begin
      logic waiting;
      waiting = written[start[SW-1:0]] & ~complete[start[SW-1:0]];
      stuck   <= waiting;
      crowded <= waiting & ~wait_valid & first_here & ~admit_first;
    end
  end

  always_ff @(posedge clk) begin
    stuck_seq <= reply_seq + 4'(reply_valid);
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [SW:0] distance;
      logic [SW:0] behind_offer;
      logic        at_head;
      logic [SW:0] reader_behind;
      distance      = asker_end[s] - head;
      behind_offer  = asker_end[s] - start;
      reader_behind = reader_end[s] - start;
      at_head       = stuck_seq == 4'(s);
      reply_ok[s]   = (distance <= front_end_seen - head)
                    & (((behind_offer <= (SW+1)'(DEADLINE)) & (~reader_noted[s] | (reader_behind <= (SW+1)'(DEADLINE))))
                       | (stuck & at_head & ~wait_valid))
                    & (~readers_waiting[s] | (crowded & at_head));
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
  reader_within_two_beats : assert property (@(posedge clk) disable iff (!rst_n)
    !reply_valid || !reader_noted[reply_seq] || reader_end[reply_seq] - start <= (SW+1)'(DEADLINE) || stuck);
  for (genvar turn = 0; turn < 2; turn++) begin : reader_check
    reader_walked : assert property (@(posedge clk) disable iff (!rst_n)
      !noting[turn] || readers_due[noting_seq[turn]] != '0);
  end
  // A cube's later steps follow its first one a cycle apart, which the
  // deadline of a cube that asks for no number relies on.
  for (genvar l = 0; l < 4; l++) begin : step_check
    steps_follow : assert property (@(posedge clk) disable iff (!rst_n)
      park_valid[l] && (!park_first[l] || park_grant[l]) && 4'(park_triangle[l]) + 4'd1 < 4'(park_count[l])
      |=> park_valid[l] && !park_first[l]);
  end
  for (genvar h = 0; h < 2; h++) begin : due_check
    readers_counted : assert property (@(posedge clk) disable iff (!rst_n)
      !walk_reader[h] || readers_due[walk_reader_seq[h]] < 4'd14);
  end

endmodule
