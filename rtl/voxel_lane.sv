// Case code and owned-edge crossings of one voxel lane.
module voxel_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,

  // NEIGHBOURS
  input  logic               in_valid,
  input  logic [5:0]         in_x,
  input  logic [5:0]         in_y,
  input  logic [5:0]         in_z,
  input  logic [15:0]        d_cur,
  input  logic [15:0]        d_row,
  input  logic [15:0]        d_slice,
  input  logic               s_corner,
  input  logic [15:0]        prev_cur,
  input  logic [15:0]        prev_row,
  input  logic [15:0]        prev_slice,
  input  logic               prev_corner,

  // CUBE AND CROSSINGS, one stage later
  output logic               lane_valid,
  output logic [5:0]         lane_x,
  output logic [5:0]         lane_y,
  output logic [5:0]         lane_z,
  output logic [7:0]         lane_code,
  output logic [2:0]         lane_cross,        // x, y, z edge of v
  output logic [15:0]        lane_d0,           // d(v)
  output logic [2:0][15:0]   lane_d1            // d(v-1), d(v-33), d(v-1089)
);

  // CORNER SIGNS
  // Corner k = dx + 2 dy + 4 dz of the cube whose corner 7 is v.
  logic [7:0] code;
  logic       inner;
  logic [2:0] crossing;

  assign code = {d_cur[15], prev_cur[15], d_row[15], prev_row[15],
                 d_slice[15], prev_slice[15], s_corner, prev_corner};

  // OWNED EDGES
  assign inner = in_valid & (in_x != 6'd0) & (in_y != 6'd0) & (in_z != 6'd0);

  assign crossing[0] = inner & (d_cur[15] ^ prev_cur[15]);
  assign crossing[1] = inner & (d_cur[15] ^ d_row[15]);
  assign crossing[2] = inner & (d_cur[15] ^ d_slice[15]);

  // LANE STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_cross <= 3'd0;
    end else if (advance) begin
      lane_valid <= in_valid;
      lane_cross <= crossing;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      lane_x     <= in_x;
      lane_y     <= in_y;
      lane_z     <= in_z;
      lane_code  <= code;
      lane_d0    <= d_cur;
      lane_d1[0] <= prev_cur;
      lane_d1[1] <= d_row;
      lane_d1[2] <= d_slice;
    end
  end

endmodule
