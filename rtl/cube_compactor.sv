// Shared queue of surface cubes, dispatched in cube order to whichever emit lane has room.
module cube_compactor #(
  parameter int ROWS = 4                         // queue rows of eight cubes
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  advance,

  // CUBE BEAT
  input  logic                  cube_beat_valid,
  input  logic                  cube_parity,
  input  logic [7:0]            cube_valid,
  input  logic [7:0]            cube_face,
  input  logic [7:0][3:0]       cube_fresh,
  input  logic [7:0][2:0]       cube_rank,
  input  logic [3:0]            cube_count,
  input  logic [7:0][7:0]       cube_code,
  input  logic [7:0][5:0]       cube_x,
  input  logic [7:0][5:0]       cube_y,
  input  logic [7:0][5:0]       cube_z,
  input  logic [7:0][16:0]      cube_vertex,
  input  logic [7:0][3:0][11:0] cube_far,
  input  logic [7:0][2:0][6:0]  cube_near,
  input  logic [2:0][3:0]       cube_ahead,      // surface cubes in the three beats ahead
  output logic                  cube_room,

  input  logic [1:0][31:0]      block_base,      // by parity

  // FACE-EDGE WALK
  input  logic [4:0]            seq_budget,      // request numbers free for new face edges
  input  logic                  request_freed,   // a cube left the request queue last cycle
  output logic [1:0]            head_taken,
  output logic [1:0]            head_parity,
  output logic [1:0][5:0]       head_x,
  output logic [1:0][5:0]       head_y,
  output logic [1:0][5:0]       head_z,

  // DISPATCH
  input  logic                  table_busy,      // lanes cannot read the case table
  input  logic [3:0][1:0]       lane_load,       // cubes held by each emit lane
  output logic [3:0]            take,
  output logic [3:0]            take_second,     // the lane takes the second head cube
  output logic [1:0][7:0]       head_code,
  output logic [1:0]            head_face,
  output logic [1:0][3:0]       head_fresh,      // new face edges
  output logic [1:0][2:0]       head_on_face,    // x, y and z are 1
  output logic [1:0][16:0]      head_vertex,     // count of edges before the voxel
  output logic [1:0][31:0]      base_copy,       // block bases by parity
  output logic [1:0][2:0][14:0] base_high_near,  // their upper bits minus one, plus one and plus two
  output logic [1:0][3:0][11:0] head_far,        // low bits of the older owners' indices
  output logic [1:0][2:0][6:0]  head_near,

  output logic [1:0]            queue_busy       // by parity
);

  localparam int DEPTH = 8 * ROWS;
  localparam int PW    = $clog2(DEPTH);
  localparam int RW    = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int LANES = 4;
  localparam int LOAD  = 3;                      // cubes an emit lane can hold
  localparam int REQUESTS = 4;                   // cubes the lookup unit's request queue holds

  // CLOCK GATE
  logic          unit_clk;
  logic          unit_enable;
  logic [PW:0]   used;

  assign unit_enable = cube_beat_valid | (used != '0) | (cube_ahead != '0) | ~cube_room;

  clock_gate gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // QUEUE STORAGE
  // Entry p sits in bank p mod 8, so the k-th surface cube of a beat goes to
  // bank (write pointer + k) mod 8 and each bank picks one of the eight lanes.
  typedef struct packed {
    logic [7:0]       code;
    logic             parity;
    logic             face;
    logic [3:0]       fresh;
    logic [5:0]       x;
    logic [5:0]       y;
    logic [5:0]       z;
    logic [16:0]      vertex;
    logic [3:0][11:0] far_bits;
    logic [2:0][6:0]  near_bits;
  } cube_record;

  cube_record [ROWS-1:0][7:0] entry;

  logic [PW-1:0]   write_pointer;
  logic [PW-1:0]   read_pointer;
  logic [7:0]      bank_write;
  logic [7:0][2:0] bank_lane;
  logic [7:0]      bank_row_up;       // the bank's row is one past the write pointer's

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] wanted;
      wanted        = 3'(b) - write_pointer[2:0];
      bank_write[b] = 1'b0;
      bank_lane[b]  = '0;
      for (int l = 0; l < 8; l++) begin
        if (cube_valid[l] && cube_rank[l] == wanted) begin
          bank_write[b] = 1'b1;
          bank_lane[b]  = 3'(l);
        end
      end
      bank_row_up[b] = (3'(b) < write_pointer[2:0]);
    end
  end

  // Each entry has its own clock gate, so that it holds without a feedback
  // multiplexer on every bit.
  logic [ROWS-1:0][7:0] entry_write;
  logic [ROWS-1:0][7:0] entry_clk;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [RW-1:0] row;
      row = RW'(write_pointer >> 3) + RW'(bank_row_up[b]);
      for (int r = 0; r < ROWS; r++) begin
        entry_write[r][b] = bank_write[b] & (ROWS == 1 || row == RW'(r));
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : row_gates
    for (genvar b = 0; b < 8; b++) begin : bank_gates
      clock_gate entry_gate (
        .clk         (clk),
        .enable      (entry_write[r][b]),
        .test_enable (test_enable),
        .gated_clk   (entry_clk[r][b])
      );

      cube_record record;

      always_ff @(posedge entry_clk[r][b]) begin
        record.code      <= cube_code[bank_lane[b]];
        record.parity    <= cube_parity;
        record.face      <= cube_face[bank_lane[b]];
        record.fresh     <= cube_fresh[bank_lane[b]];
        record.x         <= cube_x[bank_lane[b]];
        record.y         <= cube_y[bank_lane[b]];
        record.z         <= cube_z[bank_lane[b]];
        record.vertex    <= cube_vertex[bank_lane[b]];
        record.far_bits  <= cube_far[bank_lane[b]];
        record.near_bits <= cube_near[bank_lane[b]];
      end

      assign entry[r][b] = record;
    end
  end

  // HEAD CUBES
  // The two head cubes are held in registers, so that dispatch and the emit
  // lanes never wait on the queue's read multiplexers. Two read ports look
  // ahead of the heads, and a head loaded from an entry written in the same
  // cycle is not ready until it has been read again.
  cube_record [1:0]    head;
  cube_record [1:0]    ahead;          // read ports A and B
  cube_record [1:0]    head_next;
  logic [1:0]          head_ready;
  logic [1:0][PW-1:0]  ahead_pointer;
  logic [1:0]          given;

  assign ahead_pointer[0] = read_pointer + (head_ready[1] ? PW'(2) : head_ready[0] ? PW'(1) : PW'(0));
  assign ahead_pointer[1] = ahead_pointer[0] + PW'(1);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      ahead[h] = entry[(ROWS == 1) ? '0 : RW'(ahead_pointer[h] >> 3)][ahead_pointer[h][2:0]];
    end
  end

  always_comb begin
    case (given)
      2'd0: begin
        head_next[0] = head_ready[0] ? head[0] : ahead[0];
        head_next[1] = head_ready[1] ? head[1] : head_ready[0] ? ahead[0] : ahead[1];
      end
      2'd1: begin
        head_next[0] = head_ready[1] ? head[1] : ahead[0];
        head_next[1] = head_ready[1] ? ahead[0] : ahead[1];
      end
      default: begin
        head_next[0] = ahead[0];
        head_next[1] = ahead[1];
      end
    endcase
  end

  always_ff @(posedge unit_clk) begin
    head <= head_next;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready <= '0;
    end else begin
      head_ready[0] <= (PW+1)'(given) < used;
      head_ready[1] <= (PW+1)'(given) + (PW+1)'(1) < used;
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      head_code[h]    = head[h].code;
      head_parity[h]  = head[h].parity;
      head_face[h]    = head[h].face;
      head_fresh[h]   = head[h].fresh;
      head_x[h]       = head[h].x;
      head_y[h]       = head[h].y;
      head_z[h]       = head[h].z;
      head_vertex[h]  = head[h].vertex;
      head_on_face[h] = {head[h].z == 6'd1, head[h].y == 6'd1, head[h].x == 6'd1};
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      head_far[h]  = head[h].far_bits;
      head_near[h] = head[h].near_bits;
    end
  end

  // BLOCK BASES
  // Registered here for the emit lanes, which add them at their own heads. A
  // base changes only at a header, and never while a cube of its parity is
  // queued here or held by a lane.
  always_ff @(posedge clk) begin
    base_copy <= block_base;
    for (int p = 0; p < 2; p++) begin
      base_high_near[p][0] <= block_base[p][31:17] - 15'd1;
      base_high_near[p][1] <= block_base[p][31:17] + 15'd1;
      base_high_near[p][2] <= block_base[p][31:17] + 15'd2;
    end
  end

  // DISPATCH
  // Face cubes are walked as they leave, so a face head goes only when the
  // request numbers and the request queue can take its new face edges. The
  // emptiest lanes take the head cubes, lowest lane first on a tie. A lane is
  // not given a cube in a cycle that writes the case table.
  // The heads given in a cycle are walked in the next, so their new edges
  // and request-queue places come off the figures that the lookup unit
  // reports for that cycle.
  logic [1:0] heads;
  logic [4:0] asked_first;
  logic [4:0] asked_both;
  logic [5:0] budget_first;       // new edges of the walk in progress and the first head
  logic [5:0] budget_both;
  logic       first_fits;
  logic       both_fit;
  logic [1:0] queue_cubes;
  logic [1:0] given_cubes;
  logic [4:0] walking_asked;      // new edges of the heads given last cycle
  logic [2:0] request_room;       // places of the request queue not yet promised

  assign asked_first  = head_face[0] ? 5'(head_fresh[0]) : 5'd0;
  assign asked_both   = asked_first + (head_face[1] ? 5'(head_fresh[1]) : 5'd0);
  assign budget_first = 6'(asked_first) + 6'(walking_asked);
  assign budget_both  = 6'(asked_both) + 6'(walking_asked);
  assign queue_cubes  = 2'(head_face[0] && head_fresh[0] != '0) + 2'(head_face[1] && head_fresh[1] != '0);
  assign first_fits   = (budget_first <= 6'(seq_budget)) & (request_room != '0 || asked_first == '0);
  assign both_fit     = first_fits & (budget_both <= 6'(seq_budget)) & (3'(queue_cubes) <= request_room);
  assign given_cubes  = (given == 2'd0) ? 2'd0
                      : 2'(head_face[0] && head_fresh[0] != '0) + ((given == 2'd2) ? 2'(head_face[1] && head_fresh[1] != '0) : 2'd0);

  // On the free-running clock, so that an idle spell never leaves old figures.
  // The request queue's places are counted here from the cubes given and
  // the pops that the lookup unit reports, so the decision reads no register
  // of the other unit but the budget.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking_asked <= '0;
      request_room  <= 3'(REQUESTS);
    end else begin
      walking_asked <= (given == 2'd0) ? 5'd0 : (given == 2'd1) ? asked_first : asked_both;
      request_room  <= request_room - 3'(given_cubes) + 3'(request_freed);
    end
  end

  always_comb begin
    if (!head_ready[0] || !first_fits) begin
      heads = 2'd0;
    end else if (!head_ready[1] || !both_fit) begin
      heads = 2'd1;
    end else begin
      heads = 2'd2;
    end
  end

  // The order of the lanes does not depend on the heads, so it is found
  // from the lane loads alone and the heads only pick the first one or two.
  logic [LANES-1:0] first_lane;
  logic [LANES-1:0] second_lane;

  always_comb begin
    logic [1:0] count;
    count       = '0;
    first_lane  = '0;
    second_lane = '0;
    for (int load = 0; load < LOAD; load++) begin
      for (int l = 0; l < LANES; l++) begin
        if (!table_busy && lane_load[l] == 2'(load) && count < 2'd2) begin
          first_lane[l]  = (count == 2'd0);
          second_lane[l] = (count == 2'd1);
          count          = count + 2'd1;
        end
      end
    end
  end

  // Whether one or two heads go depends only on how many lanes have room,
  // and the ranking picks the lanes.
  logic [2:0] open_lanes;

  always_comb begin
    open_lanes = '0;
    for (int l = 0; l < LANES; l++) begin
      open_lanes = open_lanes + 3'(lane_load[l] != 2'(LOAD));
    end
  end

  always_comb begin
    logic first_given;
    logic second_given;
    first_given  = (heads != 2'd0) & ~table_busy & (open_lanes != 3'd0);
    second_given = (heads == 2'd2) & ~table_busy & (open_lanes > 3'd1);
    given        = first_given ? (second_given ? 2'd2 : 2'd1) : 2'd0;
    take         = ({LANES{first_given}} & first_lane) | ({LANES{second_given}} & second_lane);
    take_second  = {LANES{second_given}} & second_lane;
  end

  assign head_taken = {given == 2'd2, given != 2'd0};

  // POINTERS AND ROOM
  // Room set now lets one more beat out of stage 3 two cycles later, because
  // advance is registered from it. The advances already decided (this
  // cycle's, and the next, which is room as it stands) can bring up to two
  // beats before it, so the cubes of all three are kept room for, after this
  // cycle's write. This cycle's dispatch only counts from the next.
  logic [PW:0] used_next;
  logic [PW:0] used_written;
  logic [5:0]  pending;

  assign used_written = used + (PW+1)'(cube_count);
  assign used_next    = used_written - (PW+1)'(given);
  assign pending      = 6'(cube_ahead[0])
                   + ((advance | cube_room) ? 6'(cube_ahead[1]) : 6'd0)
                   + ((advance & cube_room) ? 6'(cube_ahead[2]) : 6'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
      cube_room     <= 1'b1;
    end else begin
      write_pointer <= write_pointer + PW'(cube_count);
      read_pointer  <= read_pointer + PW'(given);
      used          <= used_next;
      cube_room     <= (7'((PW+1)'(DEPTH) - used_written) >= 7'(pending));
    end
  end

  // PARITY IN USE
  always_comb begin
    queue_busy = '0;
    for (int r = 0; r < ROWS; r++) begin
      for (int b = 0; b < 8; b++) begin
        logic [PW-1:0] age;
        age = PW'(8 * r + b) - read_pointer;
        if ((PW+1)'(age) < used) begin
          queue_busy[entry[r][b].parity] = 1'b1;
        end
      end
    end
  end

  // CHECKS
  logic [1:0] head_matches;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [PW-1:0] position;
      position        = read_pointer + PW'(h);
      head_matches[h] = (head[h].code == entry[position >> 3][position[2:0]].code)
                      & (head[h].vertex == entry[position >> 3][position[2:0]].vertex)
                      & (head[h].z == entry[position >> 3][position[2:0]].z);
    end
  end

  heads_in_queue : assert property (@(posedge clk) disable iff (!rst_n)
    (PW+1)'(head_ready[0]) + (PW+1)'(head_ready[1]) <= used && (head_ready[0] || !head_ready[1]));
  heads_match_queue : assert property (@(posedge clk) disable iff (!rst_n)
    (!head_ready[0] || head_matches[0]) && (!head_ready[1] || head_matches[1]));
  request_room_kept : assert property (@(posedge clk) disable iff (!rst_n)
    request_room <= 3'(REQUESTS));
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    used_next <= (PW+1)'(DEPTH));
  count_matches_valid : assert property (@(posedge clk) disable iff (!rst_n)
    cube_count == 4'($countones(cube_valid)));
  cubes_only_in_beats : assert property (@(posedge clk) disable iff (!rst_n)
    cube_beat_valid || cube_valid == '0);

endmodule
