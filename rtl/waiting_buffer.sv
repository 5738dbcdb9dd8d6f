// Parked face cubes that wait for their lookups.
module waiting_buffer (
  input  logic             clk,
  input  logic             rst_n,

  // ALLOCATION
  input  logic             alloc,
  input  logic [2:0]       alloc_entry,
  output logic [7:0]       entry_free,

  // FILL, one group of edges g, g + 4 and g + 8 at a time
  input  logic             fill,
  input  logic [2:0]       fill_entry,
  input  logic [1:0]       fill_group,
  input  logic [2:0]       fill_used,
  input  logic [2:0]       fill_face,
  input  logic [95:0]      fill_data,
  input  logic [63:0]      fill_case,
  input  logic             fill_last,
  input  logic [5:0]       fill_x,
  input  logic [5:0]       fill_y,
  input  logic [5:0]       fill_z,
  input  logic             fill_parity,

  // WALKER
  input  logic [2:0]       walk_entry,
  output logic             walk_ready,         // entry filled and not yet walked
  output logic [11:0]      walk_mask,          // face edges still to look up
  output logic [5:0]       walk_x,
  output logic [5:0]       walk_y,
  output logic [5:0]       walk_z,
  output logic             walk_parity,
  input  logic             walk_step,
  input  logic [3:0]       walk_edge,
  input  logic             walk_pending,
  input  logic [31:0]      walk_value,         // sequence number in 3:0 when pending
  input  logic             walk_finish,

  // REPLY
  input  logic             reply_valid,
  input  logic [3:0]       reply_seq,
  input  logic [31:0]      reply_data,
  input  logic [3:0]       next_seq,           // oldest reply not yet received
  input  logic             reply_ahead,        // a reply can be taken at this edge
  output logic [4:0]       risk_beats,

  // COMPLETED CUBES
  output logic             wait_valid,
  output logic [3:0]       wait_keep,
  output logic [383:0]     wait_data,
  input  logic             wait_ready,

  output logic [1:0]       walk_busy           // by parity
);

  typedef enum logic [2:0] {
    FREE,
    FILLING,
    FILLED,     // parked, face edges not all looked up
    WAITING,    // every face edge looked up, replies outstanding
    DEADLINE,   // completed by a reply, in the deadline queue
    COMPLETE    // completed without a reply
  } entry_state_t;

  typedef enum logic [1:0] {
    UNUSED,
    VALUE,      // global index
    UNLOOKED,   // face edge not yet looked up
    PENDING     // face edge waiting for the reply numbered in bits 3:0
  } slot_state_t;

  // ENTRIES
  entry_state_t [7:0]         state;
  logic [7:0][63:0]           case_entry;
  logic [7:0][17:0]           position;      // z, y, x
  logic [7:0]                 parity;
  logic [7:0]                 has_pending;
  logic [7:0][3:0]            last_seq;      // newest reply the entry waits for
  logic [7:0]                 first_sent;
  slot_state_t [7:0][11:0]    slot_state;
  logic [7:0][11:0][31:0]     slot_value;

  function automatic logic [2:0] count_of(input logic [3:0] triangles);
    return (triangles > 4'd5) ? 3'd5 : triangles[2:0];
  endfunction

  function automatic logic [1:0] beats_of(input logic [3:0] triangles);
    return (triangles == 4'd0) ? 2'd0 : (triangles > 4'd4) ? 2'd2 : 2'd1;
  endfunction

  // Sequence numbers compare by distance from the oldest outstanding reply.
  function automatic logic [3:0] newer(input logic [3:0] a, input logic [3:0] b,
                                       input logic [3:0] oldest);
    return ((a - oldest) >= (b - oldest)) ? a : b;
  endfunction

  // REPLY MATCHING
  logic [7:0]        reply_clears;     // last outstanding reply of the entry
  logic [7:0]        complete_by_reply;
  logic [7:0]        deadline_new;
  logic [7:0][11:0]  slot_answered;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      reply_clears[e]      = reply_valid & has_pending[e] & (last_seq[e] == reply_seq);
      complete_by_reply[e] = reply_clears[e] & (state[e] == WAITING);
      deadline_new[e]      = complete_by_reply[e] & (beats_of(case_entry[e][3:0]) != 2'd0);
      for (int k = 0; k < 12; k++) begin
        slot_answered[e][k] = reply_valid & (slot_state[e][k] == PENDING)
                            & (slot_value[e][k][3:0] == reply_seq);
      end
    end
  end

  // WALKER VIEW
  assign walk_ready  = (state[walk_entry] == FILLED);
  assign walk_x      = position[walk_entry][5:0];
  assign walk_y      = position[walk_entry][11:6];
  assign walk_z      = position[walk_entry][17:12];
  assign walk_parity = parity[walk_entry];

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      walk_mask[k] = (slot_state[walk_entry][k] == UNLOOKED);
    end
  end

  logic walk_adds_pending;
  logic walk_still_pending;

  assign walk_adds_pending  = walk_step & walk_pending;
  assign walk_still_pending = walk_adds_pending | (has_pending[walk_entry] & ~reply_clears[walk_entry]);

  // Replies and looked-up values share one data path into the slots. The
  // walker never writes a looked-up value while a reply stands in the port
  // register, unless it is that reply.
  logic [31:0] resolve_value;

  assign resolve_value = reply_valid ? reply_data : walk_value;

  // DEADLINE QUEUE
  // Holds at most four beats' worth of entries, because replies are only
  // taken while the committed beats stay within four.
  logic [3:0][2:0] queue_entry;
  logic [2:0]      queue_count;
  logic [2:0]      committed;    // deadline beats not yet taken

  // BEAT SELECTION
  logic [7:0] complete_ready;
  logic       from_queue;
  logic       from_reply;
  logic       from_complete;
  logic [2:0] select;
  logic       beat;

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    for (int e = 0; e < 8; e++) begin
      if (bits[e]) begin
        return 3'(e);
      end
    end
    return 3'd0;
  endfunction

  function automatic logic [2:0] highest(input logic [7:0] bits);
    for (int e = 7; e >= 0; e--) begin
      if (bits[e]) begin
        return 3'(e);
      end
    end
    return 3'd0;
  endfunction

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      complete_ready[e] = (state[e] == COMPLETE);
    end
  end

  assign from_queue    = (queue_count != 3'd0);
  assign from_reply    = ~from_queue & (|deadline_new);
  assign from_complete = ~from_queue & ~from_reply & (|complete_ready);
  assign wait_valid    = from_queue | from_reply | from_complete;

  always_comb begin
    if (from_queue) begin
      select = queue_entry[0];
    end else if (from_reply) begin
      select = lowest(deadline_new);
    end else begin
      select = lowest(complete_ready);
    end
  end

  assign beat = first_sent[select];

  // BEAT DATA
  // A reply that completes an entry reaches the triangle port register
  // through this path in the same cycle, so pending slots are bypassed here.
  logic [11:0][31:0] slot_now;
  logic [63:0]       select_case;

  assign select_case = case_entry[select];

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      slot_now[k] = slot_answered[select][k] ? reply_data : slot_value[select][k];
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 3; j++) begin
        logic [3:0] edge_number;
        edge_number = (beat && s == 0) ? select_case[52 + 4*j +: 4] : select_case[4 + 12*s + 4*j +: 4];
        wait_data[96*s + 32*j +: 32] = (edge_number < 4'd12) ? slot_now[edge_number] : '0;
      end
    end
  end

  always_comb begin
    if (beat) begin
      wait_keep = 4'b0001;
    end else if (count_of(select_case[3:0]) > 3'd3) begin
      wait_keep = 4'b1111;
    end else begin
      wait_keep = 4'((5'd1 << count_of(select_case[3:0])) - 5'd1);
    end
  end

  // TAKE
  logic taken;
  logic taken_last;     // the entry has nothing more to send

  assign taken      = wait_valid & wait_ready;
  assign taken_last = taken & (beat | (beats_of(select_case[3:0]) == 2'd1));

  // QUEUE UPDATE
  logic [7:0] push;
  logic [1:0] push_count;

  always_comb begin
    push = deadline_new;
    if (from_reply && taken_last) begin
      push[select] = 1'b0;
    end
    push_count = 2'($countones(push));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      committed   <= '0;
    end else begin
      logic [3:0][2:0] next_entry;
      logic [2:0]      next_count;
      logic [3:0]      beats_added;
      next_entry = queue_entry;
      next_count = queue_count;
      if (from_queue && taken_last) begin
        for (int i = 0; i < 3; i++) begin
          next_entry[i] = queue_entry[i+1];
        end
        next_count = next_count - 3'd1;
      end
      if (push_count != 2'd0) begin
        next_entry[next_count[1:0]] = lowest(push);
        next_count = next_count + 3'd1;
      end
      if (push_count == 2'd2) begin
        next_entry[next_count[1:0]] = highest(push);
        next_count = next_count + 3'd1;
      end
      queue_entry <= next_entry;
      queue_count <= next_count;

      beats_added = '0;
      for (int e = 0; e < 8; e++) begin
        if (complete_by_reply[e]) begin
          beats_added = beats_added + {2'd0, beats_of(case_entry[e][3:0])};
        end
      end
      committed <= committed + beats_added[2:0] - {2'd0, taken & (from_queue | from_reply)};
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= {8{FREE}};
      has_pending <= '0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (reply_clears[e]) begin
          has_pending[e] <= 1'b0;
        end
      end

      if (alloc) begin
        state[alloc_entry]       <= FILLING;
        has_pending[alloc_entry] <= 1'b0;
      end

      if (fill && fill_last) begin
        state[fill_entry] <= FILLED;
      end

      if (walk_adds_pending) begin
        has_pending[walk_entry] <= 1'b1;
      end

      // A walk that ends as its last reply arrives counts as completed by the
      // walk, since that reply was asked for by an earlier cube.
      if (walk_finish) begin
        if (walk_still_pending) begin
          state[walk_entry] <= WAITING;
        end else if (beats_of(case_entry[walk_entry][3:0]) == 2'd0) begin
          state[walk_entry] <= FREE;
        end else begin
          state[walk_entry] <= COMPLETE;
        end
      end

      for (int e = 0; e < 8; e++) begin
        if (complete_by_reply[e]) begin
          state[e] <= (beats_of(case_entry[e][3:0]) == 2'd0) ? FREE : DEADLINE;
        end
      end

      if (taken_last) begin
        state[select] <= FREE;
      end
    end
  end

  // SLOT UPDATE
  // Each slot has one writer a cycle: the fill of a filling entry, the walker
  // on an unlooked slot, or a reply on a pending one.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      for (int k = 0; k < 12; k++) begin
        if (alloc && alloc_entry == 3'(e)) begin
          slot_state[e][k] <= UNUSED;
        end else if (fill && fill_entry == 3'(e) && fill_group == 2'(k % 4)) begin
          if (fill_used[k / 4]) begin
            slot_state[e][k] <= fill_face[k / 4] ? UNLOOKED : VALUE;
          end
          slot_value[e][k] <= fill_data[32 * (k / 4) +: 32];
        end else if (walk_step && walk_entry == 3'(e) && walk_edge == 4'(k)) begin
          slot_state[e][k] <= walk_pending ? PENDING : VALUE;
          slot_value[e][k] <= {resolve_value[31:4], walk_pending ? walk_value[3:0] : resolve_value[3:0]};
        end else if (slot_answered[e][k]) begin
          slot_state[e][k] <= VALUE;
          slot_value[e][k] <= resolve_value;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      first_sent[alloc_entry] <= 1'b0;
    end

    if (fill) begin
      case_entry[fill_entry] <= fill_case;
      position[fill_entry]   <= {fill_z, fill_y, fill_x};
      parity[fill_entry]     <= fill_parity;
    end

    if (walk_adds_pending) begin
      last_seq[walk_entry] <= (has_pending[walk_entry] && !reply_clears[walk_entry])
                            ? newer(last_seq[walk_entry], walk_value[3:0], next_seq)
                            : walk_value[3:0];
    end

    if (taken && !taken_last) begin
      first_sent[select] <= 1'b1;
    end
  end

  // READY RULE INPUTS
  // Beats that the reply now in the port register and the replies up to the
  // one decided next can complete, on top of those complete and not yet
  // taken. The second reply ahead only counts while one can be taken now.
  always_comb begin
    logic [4:0] sum;
    sum = {2'd0, committed};
    for (int e = 0; e < 8; e++) begin
      if (has_pending[e] && ((reply_valid && last_seq[e] == reply_seq)
                             || last_seq[e] == next_seq
                             || (reply_ahead && last_seq[e] == next_seq + 4'd1))) begin
        sum = sum + {3'd0, beats_of(case_entry[e][3:0])};
      end
    end
    risk_beats = sum;
  end

  // STATUS
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      entry_free[e] = (state[e] == FREE);
    end
    walk_busy = '0;
    for (int e = 0; e < 8; e++) begin
      if (state[e] == FILLING || state[e] == FILLED) begin
        walk_busy[parity[e]] = 1'b1;
      end
    end
  end

  // CHECKS
  for (genvar e = 0; e < 8; e++) begin : entry_check
    deadline_within_four_loads : assert property (@(posedge clk) disable iff (!rst_n)
      !($past(complete_by_reply[e], 4) && $past(wait_ready, 4) && $past(wait_ready, 3)
        && $past(wait_ready, 2) && $past(wait_ready, 1)) || state[e] != DEADLINE);
  end

  committed_bounded : assert property (@(posedge clk) disable iff (!rst_n)
    committed <= 3'd4);
  two_completions_at_most : assert property (@(posedge clk) disable iff (!rst_n)
    $countones(deadline_new) <= 2);
  alloc_into_free : assert property (@(posedge clk) disable iff (!rst_n)
    !alloc || state[alloc_entry] == FREE);
  fill_into_filling : assert property (@(posedge clk) disable iff (!rst_n)
    !fill || state[fill_entry] == FILLING);
  walker_value_alone : assert property (@(posedge clk) disable iff (!rst_n)
    !(walk_step && !walk_pending && reply_valid) || walk_value == reply_data);

endmodule
