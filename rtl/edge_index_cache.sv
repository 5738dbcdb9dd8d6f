// Edge-index slice caches, one bank of two two-port macros per voxel lane.
module edge_index_cache (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,

  // NUMBERED BEAT
  input  logic                  beat_valid,
  input  logic                  beat_header,
  input  logic [12:0]           beat_num,
  input  logic [7:0]            lane_valid,
  input  logic [7:0][2:0]       crossing,       // lane, axis
  input  logic [7:0][2:0][16:0] index,          // lane, axis

  // PREVIOUS-SLICE INDICES, three stages later
  output logic                  slice_valid,
  output logic [7:0][16:0]      slice_x,        // x index of v-1089
  output logic [7:0][16:0]      slice_y,        // y index of v-1089
  output logic [7:0][16:0]      slice_prev_y,   // y index of v-1090
  output logic [7:0][16:0]      diagonal_x,     // x index of v-1122

  // BIST
  input  logic                  bist_en,
  input  logic                  bist_wr,
  input  logic                  bist_rd,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_value,
  input  logic                  bist_clear,
  output logic [15:0]           bist_fail
);

  // STAGE 1, MACRO INPUTS
  logic                  stage1_valid;
  logic [7:0]            stage1_lanes;
  logic [7:0]            write_addr;
  logic [7:0]            read_addr;
  logic [7:0][53:0]      write_word;
  logic [7:0]            write_enable;
  logic                  read_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= beat_valid & ~beat_header;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && beat_valid && !beat_header) begin
      stage1_lanes <= lane_valid;
      write_addr   <= beat_num[7:0];
      read_addr    <= beat_num[7:0] + 8'd120;   // beat - 136, modulo 256
      for (int l = 0; l < 8; l++) begin
        write_word[l] <= {crossing[l], index[l][2], index[l][1], index[l][0]};
      end
    end
  end

  // Read only as the beat leaves stage 1. A read repeated during a stall would
  // replace the word of the beat ahead before that beat has taken it.
  assign read_enable  = stage1_valid & advance;
  assign write_enable = stage1_lanes & {8{read_enable}};

  // MACROS
  logic [7:0][31:0] read_a;
  logic [7:0][31:0] read_b;

  sram_2p_256x32 E0a (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[0]), .wr_addr(write_addr), .wr_data(write_word[0][31:0]),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_a[0]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[0])
  );

  sram_2p_256x32 E0b (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[0]), .wr_addr(write_addr), .wr_data({10'd0, write_word[0][53:32]}),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_b[0]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[1])
  );

  sram_2p_256x32 E1a (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[1]), .wr_addr(write_addr), .wr_data(write_word[1][31:0]),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_a[1]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[2])
  );

  sram_2p_256x32 E1b (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[1]), .wr_addr(write_addr), .wr_data({10'd0, write_word[1][53:32]}),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_b[1]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[3])
  );

  sram_2p_256x32 E2a (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[2]), .wr_addr(write_addr), .wr_data(write_word[2][31:0]),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_a[2]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[4])
  );

  sram_2p_256x32 E2b (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[2]), .wr_addr(write_addr), .wr_data({10'd0, write_word[2][53:32]}),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_b[2]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[5])
  );

  sram_2p_256x32 E3a (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[3]), .wr_addr(write_addr), .wr_data(write_word[3][31:0]),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_a[3]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[6])
  );

  sram_2p_256x32 E3b (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[3]), .wr_addr(write_addr), .wr_data({10'd0, write_word[3][53:32]}),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_b[3]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[7])
  );

  sram_2p_256x32 E4a (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[4]), .wr_addr(write_addr), .wr_data(write_word[4][31:0]),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_a[4]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[8])
  );

  sram_2p_256x32 E4b (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[4]), .wr_addr(write_addr), .wr_data({10'd0, write_word[4][53:32]}),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_b[4]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[9])
  );

  sram_2p_256x32 E5a (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[5]), .wr_addr(write_addr), .wr_data(write_word[5][31:0]),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_a[5]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[10])
  );

  sram_2p_256x32 E5b (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[5]), .wr_addr(write_addr), .wr_data({10'd0, write_word[5][53:32]}),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_b[5]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[11])
  );

  sram_2p_256x32 E6a (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[6]), .wr_addr(write_addr), .wr_data(write_word[6][31:0]),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_a[6]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[12])
  );

  sram_2p_256x32 E6b (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[6]), .wr_addr(write_addr), .wr_data({10'd0, write_word[6][53:32]}),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_b[6]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[13])
  );

  sram_2p_256x32 E7a (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[7]), .wr_addr(write_addr), .wr_data(write_word[7][31:0]),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_a[7]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[14])
  );

  sram_2p_256x32 E7b (
    .clk(clk), .rst_n(rst_n),
    .wr_en(write_enable[7]), .wr_addr(write_addr), .wr_data({10'd0, write_word[7][53:32]}),
    .rd_en(read_enable), .rd_addr(read_addr), .rd_data(read_b[7]),
    .bist_en(bist_en), .bist_wr(bist_wr), .bist_rd(bist_rd), .bist_addr(bist_addr),
    .bist_value(bist_value), .bist_clear(bist_clear), .bist_fail(bist_fail[15])
  );

  // STAGES 2 AND 3
  logic stage2_valid;
  logic stage3_valid;
  logic read_pending;   // a read was issued in the previous cycle
  logic read_late;      // the word lands in its beat's first cycle in stage 3

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      read_pending <= 1'b0;
      read_late    <= 1'b0;
    end else begin
      if (advance) begin
        stage2_valid <= stage1_valid;
        stage3_valid <= stage2_valid;
      end
      read_pending <= read_enable;
      read_late    <= read_pending & advance;
    end
  end

  // READ WORD OF THE STAGE 3 BEAT
  // The capture registers hold a word only until the next read lands, which
  // can be while its beat still waits in stage 3. The word is copied on every
  // advance, and again when it lands after its beat has already moved in.
  logic [7:0][33:0] landed;
  logic [7:0][33:0] held;
  logic [7:0][16:0] current_x;
  logic [7:0][16:0] current_y;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      landed[l] = {read_b[l][1:0], read_a[l]};
    end
  end

  always_ff @(posedge clk) begin
    if ((advance && stage2_valid) || read_late) begin
      held <= landed;
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      current_x[l] = read_late ? landed[l][16:0] : held[l][16:0];
      current_y[l] = read_late ? landed[l][33:17] : held[l][33:17];
    end
  end

  // PREVIOUS BEATS
  logic [4:1][7:0][16:0] history_x;   // x fields of the last four beats
  logic [7:6][16:0]      history5_x;  // lanes 6 and 7 of the fifth
  logic [7:6][16:0]      previous_y;

  always_ff @(posedge clk) begin
    if (advance && stage3_valid) begin
      history_x[1] <= current_x;
      history_x[2] <= history_x[1];
      history_x[3] <= history_x[2];
      history_x[4] <= history_x[3];
      history5_x   <= history_x[4][7:6];
      previous_y   <= current_y[7:6];
    end
  end

  // ROTATION AND DIAGONAL DELAY
  always_comb begin
    slice_x[0]      = history_x[1][7];
    slice_y[0]      = previous_y[7];
    slice_prev_y[0] = previous_y[6];
    slice_prev_y[1] = previous_y[7];
    diagonal_x[0]   = history5_x[6];
    diagonal_x[1]   = history5_x[7];
    for (int l = 1; l < 8; l++) begin
      slice_x[l] = current_x[l-1];
      slice_y[l] = current_y[l-1];
    end
    for (int l = 2; l < 8; l++) begin
      slice_prev_y[l] = current_y[l-2];
      diagonal_x[l]   = history_x[4][l-2];
    end
  end

  assign slice_valid = stage3_valid;

  // CHECKS
  late_word_has_beat: assert property (@(posedge clk) disable iff (!rst_n) !read_late || stage3_valid);
  no_same_address: assert property (@(posedge clk) disable iff (!rst_n) write_enable == '0 || write_addr != read_addr);

endmodule
