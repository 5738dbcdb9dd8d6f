// Surface-cube queues that feed the four emit lanes.
module cube_compactor #(
  parameter int QUEUE_DEPTH = 6,  // cube pairs per emit lane
  parameter int ROOM_FREE   = 3   // free pairs per queue behind cube_room
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // CUBE BEAT
  input  logic                   cube_beat_valid,
  input  logic                   cube_parity,
  input  logic [7:0]             cube_valid,
  input  logic [7:0][7:0]        cube_code,
  input  logic [7:0][5:0]        cube_x,
  input  logic [7:0][5:0]        cube_y,
  input  logic [7:0][5:0]        cube_z,
  input  logic [7:0][11:0][16:0] cube_edge_index,
  output logic                   cube_room,

  // CASE-TABLE FETCH, per emit lane
  output logic [3:0]             fetch_valid,
  output logic [3:0][7:0]        fetch_code,
  input  logic [3:0]             fetch_take,

  // HEAD CUBE, per emit lane
  output logic [3:0]             head_valid,
  output logic [3:0][5:0]        head_x,
  output logic [3:0][5:0]        head_y,
  output logic [3:0][5:0]        head_z,
  output logic [3:0]             head_parity,
  output logic [3:0]             head_face,
  output logic [3:0][7:0]        head_face_seq,
  output logic [3:0][7:0]        head_code,
  output logic [3:0][11:0][16:0] head_edge_index,
  input  logic [3:0]             head_take,

  output logic [1:0]             queue_busy       // by parity
);

  localparam int CW = $clog2(QUEUE_DEPTH+1);

  // CLOCK GATE
  logic       unit_clk;
  logic [3:0] queue_nonempty;
  logic       unit_enable;

  assign unit_enable = cube_beat_valid | (|queue_nonempty);

  clock_gate gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // FACE CUBES
  // A surface cube is a face cube when one of its crossing edges has an owner
  // with a zero coordinate. Only edges 0-2, 4-6 and 8-10 can be face edges.
  logic [7:0] face;

  function automatic logic crosses(input logic [7:0] code, input int edge_number);
    int corner;
    int step;
    case (edge_number / 4)
      0:       begin corner = 2 * (edge_number % 2) + 4 * ((edge_number / 2) % 2); step = 1; end
      1:       begin corner = (edge_number % 2) + 4 * ((edge_number / 2) % 2);     step = 2; end
      default: begin corner = (edge_number % 2) + 2 * ((edge_number / 2) % 2);     step = 4; end
    endcase
    return code[corner] ^ code[corner + step];
  endfunction

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic x1;
      logic y1;
      logic z1;
      logic [11:0] on_face;
      logic [11:0] crossing;
      x1 = (cube_x[l] == 6'd1);
      y1 = (cube_y[l] == 6'd1);
      z1 = (cube_z[l] == 6'd1);
      on_face     = '0;
      on_face[0]  = y1 | z1;
      on_face[1]  = z1;
      on_face[2]  = y1;
      on_face[4]  = x1 | z1;
      on_face[5]  = z1;
      on_face[6]  = x1;
      on_face[8]  = x1 | y1;
      on_face[9]  = y1;
      on_face[10] = x1;
      for (int e = 0; e < 12; e++) begin
        crossing[e] = crosses(cube_code[l], e);
      end
      face[l] = cube_valid[l] & (|(on_face & crossing));
    end
  end

  // FACE NUMBERS
  // Face cubes are numbered in cube order, so the waiting entries are taken
  // in that order whatever the lanes' progress.
  logic [7:0]      face_count;
  logic [3:0][7:0] pair_face_seq;

  always_comb begin
    logic [7:0] running;
    running = face_count;
    for (int p = 0; p < 4; p++) begin
      pair_face_seq[p] = running;
      running = running + {7'd0, face[2*p]} + {7'd0, face[2*p+1]};
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      face_count <= '0;
    end else if (cube_beat_valid) begin
      face_count <= pair_face_seq[3] + {7'd0, face[6]} + {7'd0, face[7]};
    end
  end

  // PAIR ROTATION
  // Surfaces are coherent, so the same voxel lanes hold the surface cubes for
  // many beats in a row. The pairs are therefore rotated over the queues by
  // one place every beat to share the work out among the emit lanes.
  logic [1:0]             rotation;
  logic [3:0]             pair_write;
  logic [3:0][1:0]        pair_valid;
  logic [3:0][1:0]        pair_face;
  logic [3:0][1:0][7:0]   pair_code;
  logic [3:0][17:0]       pair_position;
  logic [3:0][11:0][16:0] pair_index_a;
  logic [3:0][7:0][16:0]  pair_index_b;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_valid[p]    = cube_valid[2*p +: 2];
      pair_face[p]     = face[2*p +: 2];
      pair_code[p]     = cube_code[2*p +: 2];
      pair_position[p] = {cube_z[2*p], cube_y[2*p], cube_x[2*p]};
      pair_index_a[p]  = cube_edge_index[2*p];
      pair_index_b[p][0] = cube_edge_index[2*p+1][0];
      pair_index_b[p][1] = cube_edge_index[2*p+1][1];
      pair_index_b[p][2] = cube_edge_index[2*p+1][2];
      pair_index_b[p][3] = cube_edge_index[2*p+1][3];
      pair_index_b[p][4] = cube_edge_index[2*p+1][5];
      pair_index_b[p][5] = cube_edge_index[2*p+1][7];
      pair_index_b[p][6] = cube_edge_index[2*p+1][9];
      pair_index_b[p][7] = cube_edge_index[2*p+1][11];
      pair_write[p]    = cube_beat_valid & (|cube_valid[2*p +: 2]);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
    end else if (cube_beat_valid) begin
      rotation <= rotation + 2'd1;
    end
  end

  // LANE QUEUES
  logic [3:0][CW-1:0] used;
  logic [3:0][CW-1:0] used_next;
  logic [3:0][1:0]    busy;
  logic [3:0]         write;

  for (genvar q = 0; q < 4; q++) begin : lane
    logic [1:0] pair;

    assign pair     = 2'(q) - rotation;
    assign write[q] = pair_write[pair];

    cube_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) queue (
      .clk             (unit_clk),
      .rst_n           (rst_n),
      .write           (write[q]),
      .write_valid     (pair_valid[pair]),
      .write_code      (pair_code[pair]),
      .write_x         (pair_position[pair][5:0]),
      .write_y         (pair_position[pair][11:6]),
      .write_z         (pair_position[pair][17:12]),
      .write_parity    (cube_parity),
      .write_face      (pair_face[pair]),
      .write_face_seq  (pair_face_seq[pair]),
      .write_index_a   (pair_index_a[pair]),
      .write_index_b   (pair_index_b[pair]),
      .fetch_valid     (fetch_valid[q]),
      .fetch_code      (fetch_code[q]),
      .fetch_take      (fetch_take[q]),
      .head_valid      (head_valid[q]),
      .head_x          (head_x[q]),
      .head_y          (head_y[q]),
      .head_z          (head_z[q]),
      .head_parity     (head_parity[q]),
      .head_face       (head_face[q]),
      .head_face_seq   (head_face_seq[q]),
      .head_code       (head_code[q]),
      .head_edge_index (head_edge_index[q]),
      .head_take       (head_take[q]),
      .used            (used[q]),
      .used_next       (used_next[q]),
      .busy            (busy[q])
    );

    assign queue_nonempty[q] = (used[q] != '0);
  end

  assign queue_busy = busy[0] | busy[1] | busy[2] | busy[3];

  // ROOM
  // A beat reaches the queues two edges after the advance that moves it out
  // of cube assembly, and advance is itself registered from cube_room. A
  // decision taken now can therefore be followed by three more writes, while
  // the rest of the beat pipeline stays frozen.
  logic room_next;

  always_comb begin
    room_next = 1'b1;
    for (int q = 0; q < 4; q++) begin
      if (used_next[q] > CW'(QUEUE_DEPTH - ROOM_FREE)) begin
        room_next = 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cube_room <= 1'b1;
    end else begin
      cube_room <= room_next;
    end
  end

endmodule
