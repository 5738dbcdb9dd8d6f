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
  input  logic [2:0]            request_room,    // cubes the request queue can take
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
  output logic [1:0][2:0]       head_on_face,    // x, y and z are 1
  output logic [1:0][16:0]      head_vertex,     // count of edges before the voxel
  output logic [1:0][31:0]      base_copy,       // block bases by parity, and their upper bits plus one
  output logic [1:0][14:0]      base_high_next,
  output logic [1:0][3:0][11:0] head_far,        // index minus the voxel's first index
  output logic [1:0][2:0][6:0]  head_near,

  output logic [1:0]            queue_busy       // by parity
);

  localparam int DEPTH = 8 * ROWS;
  localparam int PW    = $clog2(DEPTH);
  localparam int RW    = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int LANES = 4;
  localparam int LOAD  = 3;                      // cubes an emit lane can hold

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
  logic [1:0][PW-1:0]    head_pointer;
  logic [1:0][3:0]       head_fresh;
  logic [1:0][3:0][11:0] head_far_bits;
  logic [1:0][2:0][6:0]  head_near_bits;

  assign head_pointer[0] = read_pointer;
  assign head_pointer[1] = read_pointer + PW'(1);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [2:0]    bank;
      logic [RW-1:0] row;
      bank = head_pointer[h][2:0];
      row  = (ROWS == 1) ? '0 : RW'(head_pointer[h] >> 3);
      head_code[h]      = entry[row][bank].code;
      head_parity[h]    = entry[row][bank].parity;
      head_face[h]      = entry[row][bank].face;
      head_fresh[h]     = entry[row][bank].fresh;
      head_x[h]         = entry[row][bank].x;
      head_y[h]         = entry[row][bank].y;
      head_z[h]         = entry[row][bank].z;
      head_vertex[h]    = entry[row][bank].vertex;
      head_far_bits[h]  = entry[row][bank].far_bits;
      head_near_bits[h] = entry[row][bank].near_bits;
      head_on_face[h]   = {head_z[h] == 6'd1, head_y[h] == 6'd1, head_x[h] == 6'd1};
    end
  end

  // The distance back from the voxel's own first index fits the field, so
  // the difference of the low bits is the index minus that first index.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        head_far[h][k] = head_far_bits[h][k] - head_vertex[h][11:0];
      end
      for (int k = 0; k < 3; k++) begin
        head_near[h][k] = head_near_bits[h][k] - head_vertex[h][6:0];
      end
    end
  end

  // BLOCK BASES
  // Registered here for the emit lanes, which add them at their own heads. A
  // base changes only at a header, and never while a cube of its parity is
  // queued here or held by a lane.
  always_ff @(posedge clk) begin
    base_copy <= block_base;
    for (int p = 0; p < 2; p++) begin
      base_high_next[p] <= block_base[p][31:17] + 15'd1;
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
  logic [1:0] given;
  logic [4:0] asked_first;
  logic [4:0] asked_both;
  logic       first_fits;
  logic       both_fit;
  logic [1:0] queue_cubes;
  logic [4:0] walking_asked;      // new edges of the heads given last cycle
  logic [1:0] walking_cubes;
  logic [4:0] budget_left;
  logic [2:0] room_left;

  assign asked_first = head_face[0] ? 5'(head_fresh[0]) : 5'd0;
  assign asked_both  = asked_first + (head_face[1] ? 5'(head_fresh[1]) : 5'd0);
  assign queue_cubes = 2'(head_face[0] && head_fresh[0] != '0) + 2'(head_face[1] && head_fresh[1] != '0);
  assign budget_left = seq_budget - walking_asked;
  assign room_left   = request_room - 3'(walking_cubes);
  assign first_fits  = (asked_first <= budget_left) & (room_left != '0 || asked_first == '0);
  assign both_fit    = first_fits & (asked_both <= budget_left) & (3'(queue_cubes) <= room_left);

  // On the free-running clock, so that an idle spell never leaves old figures.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking_asked <= '0;
      walking_cubes <= '0;
    end else begin
      walking_asked <= (given == 2'd0) ? 5'd0 : (given == 2'd1) ? asked_first : asked_both;
      walking_cubes <= (given == 2'd0) ? 2'd0
                     : 2'(head_face[0] && head_fresh[0] != '0) + ((given == 2'd2) ? 2'(head_face[1] && head_fresh[1] != '0) : 2'd0);
    end
  end

  always_comb begin
    if (used == '0 || !first_fits) begin
      heads = 2'd0;
    end else if (used == (PW+1)'(1) || !both_fit) begin
      heads = 2'd1;
    end else begin
      heads = 2'd2;
    end
  end

  always_comb begin
    logic [1:0] count;
    count       = '0;
    take        = '0;
    take_second = '0;
    for (int load = 0; load < LOAD; load++) begin
      for (int l = 0; l < LANES; l++) begin
        if (!table_busy && lane_load[l] == 2'(load) && count < heads) begin
          take[l]        = 1'b1;
          take_second[l] = count[0];
          count          = count + 2'd1;
        end
      end
    end
    given = count;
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

  assign used_next    = used + (PW+1)'(cube_count) - (PW+1)'(given);
  assign used_written = used + (PW+1)'(cube_count);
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
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    used_next <= (PW+1)'(DEPTH));
  count_matches_valid : assert property (@(posedge clk) disable iff (!rst_n)
    cube_count == 4'($countones(cube_valid)));
  cubes_only_in_beats : assert property (@(posedge clk) disable iff (!rst_n)
    cube_beat_valid || cube_valid == '0);

endmodule
