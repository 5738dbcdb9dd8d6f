// Voxel port, header decode and the beat numbering that paces the beat pipeline.
module voxel_input (
  input  logic               clk,
  input  logic               rst_n,

  // VOXEL PORT
  input  logic               voxel_valid,
  output logic               voxel_ready,
  input  logic               voxel_first,
  input  logic [127:0]       voxel_data,

  // CONFIGURATION AND HOLDS
  input  logic               cfg_valid,
  input  logic               cfg_enable,
  input  logic               bist_active,
  input  logic [1:0]         parity_busy,
  input  logic               crossing_room,
  input  logic               cube_room,
  output logic               advance,
  output logic               input_idle,      // no block open and no beat reading P0-P3
  output logic [31:0]        blocks_finished,

  // BEAT
  output logic               beat_valid,
  output logic               beat_header,
  output logic [12:0]        beat_num,
  output logic               beat_parity,
  output logic [127:0]       beat_data,
  output logic [7:0]         beat_lane_valid,
  output logic [7:0][5:0]    beat_x,
  output logic [7:0][5:0]    beat_y,
  output logic [7:0][5:0]    beat_z,
  output logic [27:0]        beat_tag,
  output logic               beat_new_frame
);

  localparam logic [12:0] BLOCK_BEATS = 13'd4493;
  localparam logic [12:0] LAST_BEAT   = 13'd4492;
  localparam int          SKID_DEPTH  = 3;

  // PORT REGISTERS
  logic         port_valid_raw;
  logic         port_ready;
  logic         port_first;
  logic [127:0] port_data;
  logic         port_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_raw <= 1'b0;
      port_ready     <= 1'b0;
    end else begin
      port_valid_raw <= voxel_valid;
      port_ready     <= voxel_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_first <= voxel_first;
    port_data  <= voxel_data;
  end

  assign port_valid = port_valid_raw & port_ready;

  // BLOCK POSITION AT THE PORT
  logic [12:0] port_left;       // distance beats still expected
  logic [12:0] port_left_next;
  logic        header_possible; // the beat after the next one may be a header

  always_comb begin
    port_left_next = port_left;
    if (port_valid) begin
      port_left_next = port_first ? BLOCK_BEATS : port_left - 13'(port_left != 13'd0);
    end
  end

  // The beat transferred in this cycle is not known yet, so one distance beat
  // left counts as a header to come whenever the port is ready now.
  assign header_possible = (port_left_next == 13'd0) | ((port_left_next == 13'd1) & voxel_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_left <= 13'd0;
    end else begin
      port_left <= port_left_next;
    end
  end

  // SKID BUFFER
  logic [SKID_DEPTH-1:0][128:0] skid;      // first flag and data
  logic [1:0]                   skid_write;
  logic [1:0]                   skid_read;
  logic [1:0]                   skid_count;
  logic [2:0]                   skid_after;
  logic                         head_valid;
  logic                         head_first;
  logic [127:0]                 head_data;
  logic                         pop;

  assign head_valid = skid_count != 2'd0;
  assign head_first = skid[skid_read][128];
  assign head_data  = skid[skid_read][127:0];
  assign skid_after = {1'b0, skid_count} + {2'b0, port_valid} - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (port_valid) begin
      skid[skid_write] <= {port_first, port_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= 2'd0;
      skid_read  <= 2'd0;
      skid_count <= 2'd0;
    end else begin
      if (port_valid) begin
        skid_write <= (skid_write == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      if (pop) begin
        skid_read <= (skid_read == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read + 2'd1;
      end
      skid_count <= skid_after[1:0];
    end
  end

  // VOXEL READY
  // Ready is registered, so it must leave room for the beat in the port
  // register and for one more that arrives while ready is still high. ENABLE
  // and BIST hold only the next header, so a block in progress always ends:
  // the BIST controller waits for that end before it takes the macros.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      voxel_ready <= 1'b0;
    end else begin
      voxel_ready <= (skid_after + {2'b0, voxel_ready} <= 3'd2)
                   & cfg_valid
                   & ((cfg_enable & ~bist_active) | ~header_possible);
    end
  end

  // HEADER ACCEPTANCE
  logic in_block;
  logic header_ok;
  logic take_header;
  logic take_beat;

  assign header_ok   = cfg_valid & cfg_enable & ~bist_active & ~parity_busy[~beat_parity];
  assign take_header = advance & head_valid & head_first & header_ok;
  assign take_beat   = advance & head_valid & ~head_first;
  assign pop         = take_header | take_beat;

  // LANE POSITIONS
  logic [12:0]     next_num;
  logic            last_beat;
  logic [7:1]      upper_lanes;  // lane 0 holds a voxel on every distance beat
  logic [7:0][5:0] next_x;
  logic [7:0][5:0] next_y;
  logic [7:0][5:0] next_z;
  logic [7:0][5:0] step_x;
  logic [7:0][5:0] step_y;
  logic [7:0][5:0] step_z;

  assign last_beat       = next_num == LAST_BEAT;
  assign beat_lane_valid = {upper_lanes, 1'b1};

  // Each lane moves on by eight voxels. Eight is less than 33, so x wraps at
  // most once a beat.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [5:0] x_sum;
      logic       x_wrap;
      logic       y_wrap;
      x_sum     = next_x[l] + 6'd8;
      x_wrap    = x_sum >= 6'd33;
      step_x[l] = x_wrap ? x_sum - 6'd33 : x_sum;
      y_wrap    = x_wrap & (next_y[l] == 6'd32);
      step_y[l] = y_wrap ? 6'd0 : next_y[l] + {5'd0, x_wrap};
      step_z[l] = next_z[l] + {5'd0, y_wrap};
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      next_num <= 13'd0;
      for (int l = 0; l < 8; l++) begin
        next_x[l] <= 6'(l);
        next_y[l] <= 6'd0;
        next_z[l] <= 6'd0;
      end
    end else if (take_beat && in_block) begin
      next_num <= next_num + 13'd1;
      next_x   <= step_x;
      next_y   <= step_y;
      next_z   <= step_z;
    end
  end

  // BLOCK STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block        <= 1'b0;
      beat_parity     <= 1'b1;
      blocks_finished <= 32'd0;
    end else begin
      if (take_header) begin
        in_block    <= 1'b1;
        beat_parity <= ~beat_parity;
      end else if (take_beat && in_block && last_beat) begin
        in_block        <= 1'b0;
        blocks_finished <= blocks_finished + 32'd1;
      end
    end
  end

  // BEAT STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_header <= 1'b0;
    end else if (advance) begin
      beat_valid  <= take_header | (take_beat & in_block);
      beat_header <= take_header;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      beat_tag       <= head_data[27:0];
      beat_new_frame <= head_data[28];
    end
    if (take_beat && in_block) begin
      beat_data   <= head_data;
      beat_num    <= next_num;
      upper_lanes <= last_beat ? 7'h00 : 7'h7f;
      beat_x      <= next_x;
      beat_y      <= next_y;
      beat_z      <= next_z;
    end
  end

  // ADVANCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= crossing_room & cube_room;
    end
  end

  // IDLE
  // P0-P3 are read for a beat until two advances after it leaves this stage.
  // A header held in the skid or port register, and the beats behind it, have
  // not entered the pipeline and read no macro. The BIST drain must not wait
  // for them, because that header waits for BIST.
  logic reading_1;
  logic reading_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_1 <= 1'b0;
      reading_2 <= 1'b0;
    end else if (advance) begin
      reading_1 <= beat_valid & ~beat_header;
      reading_2 <= reading_1;
    end
  end

  assign input_idle = ~in_block & ~beat_valid & ~reading_1 & ~reading_2;

  // CHECKS
  skid_bounded: assert property (@(posedge clk) disable iff (!rst_n) skid_after <= 3'(SKID_DEPTH));

endmodule
