// Cube records with their twelve edge indices, one beat of eight lanes at a time.
module cube_assembler (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,

  // NUMBERED BEAT
  input  logic                   beat_valid,
  input  logic                   beat_header,
  input  logic                   beat_parity,
  input  logic [7:0]             lane_valid,
  input  logic [7:0][5:0]        voxel_x,
  input  logic [7:0][5:0]        voxel_y,
  input  logic [7:0][5:0]        voxel_z,
  input  logic [7:0][7:0]        code,
  input  logic [7:0][2:0][16:0]  index,           // lane, axis

  // PREVIOUS-SLICE INDICES
  input  logic                   slice_valid,
  input  logic [7:0][16:0]       slice_x,
  input  logic [7:0][16:0]       slice_y,
  input  logic [7:0][16:0]       slice_prev_y,
  input  logic [7:0][16:0]       diagonal_x,

  // CUBE BEAT, one cycle per beat
  output logic                   cube_beat_valid,
  output logic                   cube_parity,
  output logic [7:0]             cube_valid,
  output logic [7:0][7:0]        cube_code,
  output logic [7:0][5:0]        cube_x,
  output logic [7:0][5:0]        cube_y,
  output logic [7:0][5:0]        cube_z,
  output logic [7:0][11:0][16:0] cube_edge_index  // lane, edge
);

  localparam int X = 0;
  localparam int Y = 1;
  localparam int Z = 2;

  // SURFACE TEST
  logic [7:0] surface;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      surface[l] = lane_valid[l] & (|voxel_x[l]) & (|voxel_y[l]) & (|voxel_z[l])
                 & (|code[l]) & ~(&code[l]);
    end
  end

  // DELAY TO THE SLICE READ
  logic [3:1]                  stage_valid;
  logic [3:1]                  stage_parity;
  logic [3:1][7:0]             stage_surface;
  logic [3:1][7:0][7:0]        stage_code;
  logic [3:1][7:0][5:0]        stage_x;
  logic [3:1][7:0][5:0]        stage_y;
  logic [3:1][7:0][5:0]        stage_z;
  logic [3:1][7:0][2:0][16:0]  stage_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[2:1], beat_valid & ~beat_header};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (beat_valid && !beat_header) begin
        stage_parity[1]  <= beat_parity;
        stage_surface[1] <= surface;
        stage_code[1]    <= code;
        stage_x[1]       <= voxel_x;
        stage_y[1]       <= voxel_y;
        stage_z[1]       <= voxel_z;
        stage_index[1]   <= index;
      end
      for (int s = 2; s <= 3; s++) begin
        if (stage_valid[s-1]) begin
          stage_parity[s]  <= stage_parity[s-1];
          stage_surface[s] <= stage_surface[s-1];
          stage_code[s]    <= stage_code[s-1];
          stage_x[s]       <= stage_x[s-1];
          stage_y[s]       <= stage_y[s-1];
          stage_z[s]       <= stage_z[s-1];
          stage_index[s]   <= stage_index[s-1];
        end
      end
    end
  end

  // CURRENT-SLICE ROW DELAY
  // Voxel v-33 is one lane lower four beats back, or lane 7 five beats back
  // for lane 0. The lines move on distance beats only, never on bubbles.
  logic [4:1][7:0][16:0] row_x;
  logic [4:1][7:0][16:0] row_z;
  logic [16:0]           row5_x7;
  logic [7:6][16:0]      row5_z;
  logic [16:0]           previous_y7;

  always_ff @(posedge clk) begin
    if (advance && stage_valid[3]) begin
      for (int l = 0; l < 8; l++) begin
        row_x[1][l] <= stage_index[3][l][X];
        row_z[1][l] <= stage_index[3][l][Z];
      end
      row_x[4:2]  <= row_x[3:1];
      row_z[4:2]  <= row_z[3:1];
      row5_x7     <= row_x[4][7];
      row5_z      <= row_z[4][7:6];
      previous_y7 <= stage_index[3][7][Y];
    end
  end

  // NEIGHBOUR INDICES OF EACH VOXEL
  logic [7:0][16:0] left_y;     // v-1
  logic [7:0][16:0] left_z;
  logic [7:0][16:0] up_x;       // v-33
  logic [7:0][16:0] up_z;
  logic [7:0][16:0] up_left_z;  // v-34

  always_comb begin
    left_y[0]    = previous_y7;
    left_z[0]    = row_z[1][7];
    up_x[0]      = row5_x7;
    up_z[0]      = row5_z[7];
    up_left_z[0] = row5_z[6];
    up_left_z[1] = row5_z[7];
    for (int l = 1; l < 8; l++) begin
      left_y[l] = stage_index[3][l-1][Y];
      left_z[l] = stage_index[3][l-1][Z];
      up_x[l]   = row_x[4][l-1];
      up_z[l]   = row_z[4][l-1];
    end
    for (int l = 2; l < 8; l++) begin
      up_left_z[l] = row_z[4][l-2];
    end
  end

  // CUBE RECORD
  // The record follows stage 3 on every cycle, so it needs no enable. The
  // compactor writes it in the cycle after its beat leaves stage 3, which is
  // the only cycle in which cube_beat_valid is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cube_beat_valid <= 1'b0;
      cube_valid      <= '0;
    end else begin
      cube_beat_valid <= advance & stage_valid[3];
      cube_valid      <= stage_surface[3] & {8{advance & stage_valid[3]}};
    end
  end

  always_ff @(posedge clk) begin
    cube_parity <= stage_parity[3];
    cube_code   <= stage_code[3];
    cube_x      <= stage_x[3];
    cube_y      <= stage_y[3];
    cube_z      <= stage_z[3];
    for (int l = 0; l < 8; l++) begin
      cube_edge_index[l][0]  <= diagonal_x[l];
      cube_edge_index[l][1]  <= slice_x[l];
      cube_edge_index[l][2]  <= up_x[l];
      cube_edge_index[l][3]  <= stage_index[3][l][X];
      cube_edge_index[l][4]  <= slice_prev_y[l];
      cube_edge_index[l][5]  <= slice_y[l];
      cube_edge_index[l][6]  <= left_y[l];
      cube_edge_index[l][7]  <= stage_index[3][l][Y];
      cube_edge_index[l][8]  <= up_left_z[l];
      cube_edge_index[l][9]  <= up_z[l];
      cube_edge_index[l][10] <= left_z[l];
      cube_edge_index[l][11] <= stage_index[3][l][Z];
    end
  end

  // CHECKS
  slice_read_in_step: assert property (@(posedge clk) disable iff (!rst_n) slice_valid == stage_valid[3]);

endmodule
