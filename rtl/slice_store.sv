// Previous-slice and previous-row distances for every lane of a beat.
module slice_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,

  // BEAT
  input  logic               beat_valid,
  input  logic               beat_header,
  input  logic [12:0]        beat_num,
  input  logic               beat_parity,
  input  logic [127:0]       beat_data,
  input  logic [7:0]         beat_lane_valid,
  input  logic [7:0][5:0]    beat_x,
  input  logic [7:0][5:0]    beat_y,
  input  logic [7:0][5:0]    beat_z,
  input  logic [27:0]        beat_tag,
  input  logic               beat_new_frame,

  // NEIGHBOURS, three stages later
  output logic               store_valid,
  output logic               store_header,
  output logic [12:0]        store_num,
  output logic               store_parity,
  output logic [27:0]        store_tag,
  output logic               store_new_frame,
  output logic [7:0]         store_lane_valid,  // distance beat and lane holds a voxel
  output logic [7:0][5:0]    store_x,
  output logic [7:0][5:0]    store_y,
  output logic [7:0][5:0]    store_z,
  output logic [7:0][15:0]   d_cur,             // d(v)
  output logic [7:0][15:0]   d_row,             // d(v-33)
  output logic [7:0][15:0]   d_slice,           // d(v-1089)
  output logic [7:0]         s_corner,          // sign of d(v-1122)
  output logic [7:0][15:0]   prev_cur,          // same four for v-1
  output logic [7:0][15:0]   prev_row,
  output logic [7:0][15:0]   prev_slice,
  output logic [7:0]         prev_corner,

  // BIST
  input  logic               bist_en,
  input  logic               bist_wr,
  input  logic               bist_rd,
  input  logic [7:0]         bist_addr,
  input  logic               bist_value,
  input  logic               bist_clear,
  output logic [3:0]         bist_fail
);

  // MACRO ACCESS
  // Beat b is written at b mod 256 and reads the word of beat b-136 in the
  // same cycle. A bubble or a header touches no macro.
  logic             access;
  logic [7:0]       write_addr;
  logic [7:0]       read_addr;
  logic [3:0][31:0] capture;

  assign access     = advance & beat_valid & ~beat_header;
  assign write_addr = beat_num[7:0];
  assign read_addr  = beat_num[7:0] + 8'd120;  // b - 136, modulo 256

  sram_2p_256x32 P0 (
    .clk(clk), .rst_n(rst_n),
    .wr_en(access), .wr_addr(write_addr), .wr_data(beat_data[31:0]),
    .rd_en(access), .rd_addr(read_addr), .rd_data(capture[0]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[0])
  );

  sram_2p_256x32 P1 (
    .clk(clk), .rst_n(rst_n),
    .wr_en(access), .wr_addr(write_addr), .wr_data(beat_data[63:32]),
    .rd_en(access), .rd_addr(read_addr), .rd_data(capture[1]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[1])
  );

  sram_2p_256x32 P2 (
    .clk(clk), .rst_n(rst_n),
    .wr_en(access), .wr_addr(write_addr), .wr_data(beat_data[95:64]),
    .rd_en(access), .rd_addr(read_addr), .rd_data(capture[2]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[2])
  );

  sram_2p_256x32 P3 (
    .clk(clk), .rst_n(rst_n),
    .wr_en(access), .wr_addr(write_addr), .wr_data(beat_data[127:96]),
    .rd_en(access), .rd_addr(read_addr), .rd_data(capture[3]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[3])
  );

  // STAGES 1 AND 2
  logic                s1_valid;
  logic                s1_header;
  logic [12:0]         s1_num;
  logic                s1_parity;
  logic [127:0]        s1_data;
  logic [7:0]          s1_lanes;
  logic [7:0][5:0]     s1_x;
  logic [7:0][5:0]     s1_y;
  logic [7:0][5:0]     s1_z;
  logic [27:0]         s1_tag;
  logic                s1_new_frame;
  logic                s2_valid;
  logic                s2_header;
  logic [12:0]         s2_num;
  logic                s2_parity;
  logic [7:0][15:0]    s2_data;
  logic [7:0]          s2_lanes;
  logic [7:0][5:0]     s2_x;
  logic [7:0][5:0]     s2_y;
  logic [7:0][5:0]     s2_z;
  logic [27:0]         s2_tag;
  logic                s2_new_frame;
  logic                s1_distance;
  logic                s2_distance;

  assign s1_distance = s1_valid & ~s1_header;
  assign s2_distance = s2_valid & ~s2_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s1_header <= 1'b0;
      s2_valid  <= 1'b0;
      s2_header <= 1'b0;
    end else if (advance) begin
      s1_valid  <= beat_valid;
      s1_header <= beat_header;
      s2_valid  <= s1_valid;
      s2_header <= s1_header;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && beat_valid) begin
      s1_num       <= beat_num;
      s1_parity    <= beat_parity;
      s1_data      <= beat_data;
      s1_lanes     <= beat_lane_valid;
      s1_x         <= beat_x;
      s1_y         <= beat_y;
      s1_z         <= beat_z;
      s1_tag       <= beat_tag;
      s1_new_frame <= beat_new_frame;
    end
    if (advance && s1_valid) begin
      s2_num       <= s1_num;
      s2_parity    <= s1_parity;
      s2_data      <= s1_data;
      s2_lanes     <= s1_lanes;
      s2_x         <= s1_x;
      s2_y         <= s1_y;
      s2_z         <= s1_z;
      s2_tag       <= s1_tag;
      s2_new_frame <= s1_new_frame;
    end
  end

  // READ WORD OF THE STAGE 2 BEAT
  // The capture registers keep a word only until the next read lands, which
  // can happen while its beat still waits in stage 2. Each word is copied
  // into the hold register in the cycle before the next one lands, and the
  // hold register is used once a later read has landed.
  logic             read_pending;
  logic [3:0][31:0] hold;
  logic             use_hold;
  logic [7:0][15:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      hold <= capture;
    end
  end

  assign use_hold = s1_distance & ~read_pending;
  assign word     = use_hold ? hold : capture;

  // NEIGHBOUR SELECTION
  // The stage 3 registers hold the last distance beat, b-1, so they are the
  // first tap of the row and corner delay lines.
  logic [4:2][7:0][15:0] row_line;     // data of beats b-2 to b-4
  logic [15:0]           row_line_5;   // lane 7 of beat b-5
  logic [4:2][7:0]       corner_line;  // slice signs of beats b-2 to b-4
  logic                  corner_line_5;
  logic [15:0]           word_lane_7;  // lane 7 of the previous read word
  logic [7:0][15:0]      row_now;
  logic [7:0][15:0]      slice_now;
  logic [7:0]            corner_now;
  logic [7:0]            slice_signs;
  logic [15:0]           lane_0_cur;
  logic [15:0]           lane_0_row;
  logic [15:0]           lane_0_slice;
  logic                  lane_0_corner;

  always_comb begin
    row_now[0]    = row_line_5;
    slice_now[0]  = word_lane_7;
    corner_now[0] = corner_line_5;
    for (int l = 1; l < 8; l++) begin
      row_now[l]    = row_line[4][l-1];
      slice_now[l]  = word[l-1];
      corner_now[l] = corner_line[4][l-1];
    end
    for (int l = 0; l < 8; l++) begin
      slice_signs[l] = d_slice[l][15];
    end
  end

  // STAGE 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid      <= 1'b0;
      store_header     <= 1'b0;
      store_lane_valid <= 8'd0;
    end else if (advance) begin
      store_valid      <= s2_valid;
      store_header     <= s2_header;
      store_lane_valid <= s2_distance ? s2_lanes : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      store_num       <= s2_num;
      store_parity    <= s2_parity;
      store_tag       <= s2_tag;
      store_new_frame <= s2_new_frame;
    end
    if (advance && s2_distance) begin
      store_x        <= s2_x;
      store_y        <= s2_y;
      store_z        <= s2_z;
      d_cur          <= s2_data;
      d_row          <= row_now;
      d_slice        <= slice_now;
      s_corner       <= corner_now;
      lane_0_cur     <= d_cur[7];
      lane_0_row     <= d_row[7];
      lane_0_slice   <= d_slice[7];
      lane_0_corner  <= s_corner[7];
      word_lane_7    <= word[7];
      row_line[2]    <= d_cur;
      row_line[3]    <= row_line[2];
      row_line[4]    <= row_line[3];
      row_line_5     <= row_line[4][7];
      corner_line[2] <= slice_signs;
      corner_line[3] <= corner_line[2];
      corner_line[4] <= corner_line[3];
      corner_line_5  <= corner_line[4][7];
    end
  end

  // Lanes 1 to 7 find v-1 in the lane below, lane 0 in lane 7 of beat b-1.
  always_comb begin
    prev_cur[0]    = lane_0_cur;
    prev_row[0]    = lane_0_row;
    prev_slice[0]  = lane_0_slice;
    prev_corner[0] = lane_0_corner;
    for (int l = 1; l < 8; l++) begin
      prev_cur[l]    = d_cur[l-1];
      prev_row[l]    = d_row[l-1];
      prev_slice[l]  = d_slice[l-1];
      prev_corner[l] = s_corner[l-1];
    end
  end

endmodule
