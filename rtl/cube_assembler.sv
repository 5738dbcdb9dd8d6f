// Cube records with the references to their twelve edge indices, one beat of eight lanes at a time.
module cube_assembler (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  advance,

  // NUMBERED BEAT
  input  logic                  beat_valid,
  input  logic                  beat_header,
  input  logic                  beat_parity,
  input  logic [7:0]            lane_valid,
  input  logic [7:0][5:0]       voxel_x,
  input  logic [7:0][5:0]       voxel_y,
  input  logic [7:0][5:0]       voxel_z,
  input  logic [7:0][7:0]       code,
  input  logic [7:0][2:0][16:0] index,           // lane, axis

  // PREVIOUS-SLICE INDICES
  input  logic                  slice_valid,
  input  logic [7:0][16:0]      slice_x,
  input  logic [7:0][16:0]      slice_y,
  input  logic [7:0][16:0]      slice_prev_y,
  input  logic [7:0][16:0]      diagonal_x,

  // CUBE BEAT, one cycle per beat
  output logic                  cube_beat_valid,
  output logic                  cube_parity,
  output logic [7:0]            cube_valid,
  output logic [7:0]            cube_face,       // surface cube with a crossing face edge
  output logic [7:0][3:0]       cube_fresh,      // face edges that no earlier cube of the slice asks for
  output logic [7:0][2:0]       cube_rank,       // surface cubes ahead of it in the beat
  output logic [3:0]            cube_count,
  output logic [7:0][7:0]       cube_code,
  output logic [7:0][5:0]       cube_x,
  output logic [7:0][5:0]       cube_y,
  output logic [7:0][5:0]       cube_z,
  output logic [7:0][16:0]      cube_vertex,     // local index of the voxel's first edge
  output logic [7:0][3:0][11:0] cube_far,        // low bits of edges 0, 1, 4, 5
  output logic [7:0][2:0][6:0]  cube_near,       // low bits of edges 2, 8, 9
  output logic [2:0][3:0]       cube_ahead       // surface cubes of stages 3, 2 and 1
);

  localparam int X = 0;
  localparam int Y = 1;
  localparam int Z = 2;

  // Edges of the voxel itself and of v-1 follow from its first index and the
  // code, so only the older owners travel, as their low index bits. An owner
  // 1,122 voxels back is at most 3,366 crossings behind, and one 34 back at
  // most 102, which 12 and 7 bits resolve.

  // SURFACE TEST
  logic [7:0] surface;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      surface[l] = lane_valid[l] & (|voxel_x[l]) & (|voxel_y[l]) & (|voxel_z[l])
                 & (|code[l]) & ~(&code[l]);
    end
  end

  // DELAY TO THE SLICE READ
  typedef struct packed {
    logic             parity;
    logic [7:0]       surface;
    logic [3:0]       surfaces;                // count of the surface bits
    logic [7:0][7:0]  code;
    logic [7:0][5:0]  x;
    logic [7:0][5:0]  y;
    logic [7:0][5:0]  z;
    logic [7:0][16:0] index_x;
    logic [7:0][6:0]  index_z;
  } beat_record;

  logic       [3:1] stage_valid;
  beat_record [3:0] stage;                     // stage 0 is the beat coming in
  logic       [3:1] stage_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[2:1], beat_valid & ~beat_header};
    end
  end

  always_comb begin
    stage[0].parity   = beat_parity;
    stage[0].surface  = surface;
    stage[0].surfaces = 4'($countones(surface));
    stage[0].code     = code;
    stage[0].x        = voxel_x;
    stage[0].y        = voxel_y;
    stage[0].z        = voxel_z;
    for (int l = 0; l < 8; l++) begin
      stage[0].index_x[l] = index[l][X];
      stage[0].index_z[l] = index[l][Z][6:0];
    end
  end

  // Each stage loads through a clock gate of its own, on advance with a beat
  // coming in, so that it holds without feedback multiplexers.
  assign stage_load = {advance & stage_valid[2], advance & stage_valid[1], advance & beat_valid & ~beat_header};

  for (genvar s = 1; s <= 3; s++) begin : stages
    logic       stage_clk;
    beat_record held;

    clock_gate stage_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held <= stage[s-1];
    end

    assign stage[s] = held;
  end

  // CURRENT-SLICE ROW DELAY
  // Voxel v-33 is one lane lower four beats back, or lane 7 five beats back
  // for lane 0. The lines move on distance beats only, never on bubbles.
  logic [4:1][7:0][6:0] row_x;
  logic [4:1][7:0][6:0] row_z;
  logic [6:0]           row5_x7;
  logic [7:6][6:0]      row5_z;

  logic row_clk;

  clock_gate row_gate (
    .clk         (clk),
    .enable      (advance & stage_valid[3]),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int l = 0; l < 8; l++) begin
      row_x[1][l] <= stage[3].index_x[l][6:0];
      row_z[1][l] <= stage[3].index_z[l];
    end
    row_x[4:2] <= row_x[3:1];
    row_z[4:2] <= row_z[3:1];
    row5_x7    <= row_x[4][7];
    row5_z     <= row_z[4][7:6];
  end

  // ROW NEIGHBOURS OF EACH VOXEL
  logic [7:0][6:0] up_x;       // v-33
  logic [7:0][6:0] up_z;
  logic [7:0][6:0] up_left_z;  // v-34

  always_comb begin
    up_x[0]      = row5_x7;
    up_z[0]      = row5_z[7];
    up_left_z[0] = row5_z[6];
    up_left_z[1] = row5_z[7];
    for (int l = 1; l < 8; l++) begin
      up_x[l] = row_x[4][l-1];
      up_z[l] = row_z[4][l-1];
    end
    for (int l = 2; l < 8; l++) begin
      up_left_z[l] = row_z[4][l-2];
    end
  end

  // FACE CUBES
  // A surface cube is a face cube when one of its crossing edges has an owner
  // with a zero coordinate. Only edges 0-2, 4-6 and 8-10 can be face edges.
  function automatic logic crosses(input logic [7:0] corners, input int edge_number);
    int corner;
    int step;
    case (edge_number / 4)
      0:       begin corner = 2 * (edge_number % 2) + 4 * ((edge_number / 2) % 2); step = 1; end
      1:       begin corner = (edge_number % 2) + 4 * ((edge_number / 2) % 2);     step = 2; end
      default: begin corner = (edge_number % 2) + 2 * ((edge_number / 2) % 2);     step = 4; end
    endcase
    return corners[corner] ^ corners[corner + step];
  endfunction

  // Edge 0 in the z = 1 slice is edge 1 of the cube one row back, edge 4 is
  // edge 5 of the cube before, and edge 8 is edge 9 of the cube before in the
  // y = 1 row or edge 10 of the cube one row back in the x = 1 column. Every
  // other crossing face edge is asked for by this cube.
  logic [7:0]      face;
  logic [7:0][3:0] fresh;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic        x1;
      logic        y1;
      logic        z1;
      logic [11:0] on_face;
      logic [11:0] crossing;
      logic [11:0] shared;
      logic [11:0] asked;
      x1 = (stage[3].x[l] == 6'd1);
      y1 = (stage[3].y[l] == 6'd1);
      z1 = (stage[3].z[l] == 6'd1);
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
        crossing[e] = crosses(stage[3].code[l], e);
      end
      shared     = '0;
      shared[0]  = z1 & ~y1;
      shared[4]  = z1 & ~x1;
      shared[8]  = x1 ^ y1;
      asked      = on_face & crossing & ~shared;
      face[l]    = |(on_face & crossing);
      fresh[l]   = '0;
      for (int e = 0; e < 12; e++) begin
        fresh[l] = fresh[l] + 4'(asked[e]);
      end
    end
  end

  // RANKS AND COUNTS
  logic [7:0][2:0] rank;
  logic [3:0]      count;

  always_comb begin
    logic [2:0] running;
    running = '0;
    for (int l = 0; l < 8; l++) begin
      rank[l] = running;
      running = running + 3'(stage[3].surface[l]);
    end
    count = stage[3].surfaces;
  end

  // The compactor keeps room for the beats that the advances already decided
  // can bring out of these stages. The counts travel with the stages, so the
  // room decision starts from registers.
  assign cube_ahead[0] = stage_valid[3] ? count : 4'd0;
  assign cube_ahead[1] = stage_valid[2] ? stage[2].surfaces : 4'd0;
  assign cube_ahead[2] = stage_valid[1] ? stage[1].surfaces : 4'd0;

  // CUBE RECORD
  // The record follows stage 3 on every cycle, so it needs no enable. The
  // compactor writes it in the cycle after its beat leaves stage 3, which is
  // the only cycle in which cube_beat_valid is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cube_beat_valid <= 1'b0;
      cube_valid      <= '0;
      cube_count      <= '0;
    end else begin
      cube_beat_valid <= advance & stage_valid[3];
      cube_valid      <= stage[3].surface & {8{advance & stage_valid[3]}};
      cube_count      <= (advance & stage_valid[3]) ? count : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    cube_parity <= stage[3].parity;
    cube_face   <= face;
    cube_fresh  <= fresh;
    cube_rank   <= rank;
    cube_code   <= stage[3].code;
    cube_x      <= stage[3].x;
    cube_y      <= stage[3].y;
    cube_z      <= stage[3].z;
    cube_vertex <= stage[3].index_x;
    for (int l = 0; l < 8; l++) begin
      cube_far[l][0]  <= diagonal_x[l][11:0];
      cube_far[l][1]  <= slice_x[l][11:0];
      cube_far[l][2]  <= slice_prev_y[l][11:0];
      cube_far[l][3]  <= slice_y[l][11:0];
      cube_near[l][0] <= up_x[l];
      cube_near[l][1] <= up_left_z[l];
      cube_near[l][2] <= up_z[l];
    end
  end

  // CHECKS
  slice_read_in_step: assert property (@(posedge clk) disable iff (!rst_n) slice_valid == stage_valid[3]);

  // The cube record takes the x index as the count ahead of the voxel even
  // when its x edge does not cross, which the y and z indices confirm.
  for (genvar l = 0; l < 8; l++) begin : lane_check
    logic cross_x;
    logic cross_y;
    logic cross_z;
    logic local_voxel;

    assign cross_x     = code[l][7] ^ code[l][6];
    assign cross_y     = code[l][7] ^ code[l][5];
    assign cross_z     = code[l][7] ^ code[l][3];
    assign local_voxel = beat_valid & ~beat_header & lane_valid[l]
                       & (|voxel_x[l]) & (|voxel_y[l]) & (|voxel_z[l]);

    first_index_y: assert property (@(posedge clk) disable iff (!rst_n)
      !(advance && local_voxel && cross_y) || index[l][Y] == index[l][X] + 17'(cross_x));
    first_index_z: assert property (@(posedge clk) disable iff (!rst_n)
      !(advance && local_voxel && cross_z) || index[l][Z] == index[l][X] + 17'(cross_x) + 17'(cross_y));
  end

endmodule
