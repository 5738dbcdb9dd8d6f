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
  localparam int DEADLINE = 12;                     // triangles that leave in three beats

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

  // The lane is chosen without waiting for admission. A cube not admitted
  // can point past the tail onto a slot in use, so the admitted cubes come
  // first, and only a write with its grant loads the slot.
  logic [SLOTS-1:0]       hit;
  logic [SLOTS-1:0][1:0]  hit_lane;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      hit[i]      = 1'b0;
      hit_lane[i] = '0;
      for (int l = 0; l < 4; l++) begin
        if (writing[l] && target[l] == SW'(i)) begin
          hit[i] = 1'b1;
        end
        if (first_step[l] && target[l] == SW'(i)) begin
          hit_lane[i] = 2'(l);
        end
      end
      for (int l = 0; l < 4; l++) begin
        if (later_step[l] && target[l] == SW'(i)) begin
          hit_lane[i] = 2'(l);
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
        word <= hit[i] ? arriving[hit_lane[i]][j] : {1'b0, reply_data};
      end

      assign vertex[i][j] = word;
    end
  end

  // HEAD
  // A beat takes the complete triangles in a row from the head, up to four.
  // They go out by slot number modulo four, so each output picks from four
  // slots only, and the triangle at the head is the one at wait_rotate.
  logic [SLOTS-1:0] complete;
  logic [3:0]       ready_run;
  logic [2:0]       sent_count;

  always_comb begin
    logic run;
    for (int i = 0; i < SLOTS; i++) begin
      complete[i] = written[i] & ~vertex[i][0][32] & ~vertex[i][1][32] & ~vertex[i][2][32];
    end
    run = 1'b1;
    for (int s = 0; s < 4; s++) begin
      logic [SW-1:0] position;
      position     = head[SW-1:0] + SW'(s);
      run          = run & complete[position] & ((SW+1)'(s) < tail - head);
      ready_run[s] = run;
    end
    for (int b = 0; b < 4; b++) begin
      logic [1:0]    step;
      logic [SW-1:0] position;
      step         = 2'(b) - head[1:0];
      position     = head[SW-1:0] + SW'(step);
      wait_keep[b] = ready_run[step];
      for (int j = 0; j < 3; j++) begin
        wait_data[96*b + 32*j +: 32] = vertex[position][j][31:0];
      end
    end
    wait_rotate = head[1:0];
    wait_valid  = ready_run[0];
    sent_count  = (wait_valid & wait_ready) ? 3'($countones(ready_run)) : 3'd0;
  end

  // WRITTEN FRONT
  // Slots from the head up to the first one not yet written. A reply whose
  // asker ends inside it and within the deadline can be taken, because every
  // triangle ahead of that end then waits only for earlier replies.
  logic [SW:0] front;

  always_comb begin
    logic open;
    front = tail - head;
    open  = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      logic [SW-1:0] position;
      position = head[SW-1:0] + SW'(s);
      if (open && ((SW+1)'(s) >= tail - head || !written[position])) begin
        front = (SW+1)'(s);
        open  = 1'b0;
      end
    end
    for (int s = 0; s < 16; s++) begin
      logic [SW:0] distance;
      distance    = asker_end[s] - head;
      reply_ok[s] = (distance <= front) & (distance <= (SW+1)'(DEADLINE));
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
        for (int l = 0; l < 4; l++) begin
          if (writing[l] && target[l] == SW'(i)) begin
            written[i] <= 1'b1;
          end
        end
      end
    end
  end

  // CHECKS
  two_admissions : assert property (@(posedge clk) disable iff (!rst_n)
    $countones(park_grant) <= 2);
  room_kept : assert property (@(posedge clk) disable iff (!rst_n)
    room == (SW+1)'(SLOTS) - (tail - head) && order_after == next_order + 6'd1);
  inside_fifo : assert property (@(posedge clk) disable iff (!rst_n)
    tail - head <= (SW+1)'(SLOTS));

endmodule
