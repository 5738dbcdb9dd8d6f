// Block-local vertex numbering, block bases and block tags.
module vertex_counter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,
  input  logic [31:0]           cfg_vertex_base,

  // BEAT, one stage ahead of the lanes
  input  logic                  store_valid,
  input  logic                  store_header,
  input  logic [12:0]           store_num,
  input  logic                  store_parity,
  input  logic [27:0]           store_tag,
  input  logic                  store_new_frame,

  // LANES
  input  logic [7:0]            lane_valid,
  input  logic [7:0][5:0]       lane_x,
  input  logic [7:0][5:0]       lane_y,
  input  logic [7:0][5:0]       lane_z,
  input  logic [7:0][7:0]       lane_code,
  input  logic [7:0][2:0]       lane_cross,

  // NUMBERED BEAT, two stages after the lanes
  output logic                  counted_valid,
  output logic                  counted_header,
  output logic [12:0]           counted_num,
  output logic                  counted_parity,
  output logic [7:0]            counted_lane_valid,
  output logic [7:0][5:0]       counted_x,
  output logic [7:0][5:0]       counted_y,
  output logic [7:0][5:0]       counted_z,
  output logic [7:0][7:0]       counted_code,
  output logic [7:0][2:0]       counted_cross,
  output logic [7:0][2:0][16:0] counted_index,  // lane, axis

  // BLOCKS
  output logic [1:0][31:0]      block_base,     // by parity
  output logic [1:0][27:0]      block_tag,      // by parity
  output logic [31:0]           vertices_numbered
);

  // BEAT ALIGNED WITH THE LANES
  logic        beat_valid;
  logic        beat_header;
  logic [12:0] beat_num;
  logic        beat_parity;
  logic [27:0] beat_tag;
  logic        beat_new_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_header <= 1'b0;
    end else if (advance) begin
      beat_valid  <= store_valid;
      beat_header <= store_header;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && store_valid) begin
      beat_num       <= store_num;
      beat_parity    <= store_parity;
      beat_tag       <= store_tag;
      beat_new_frame <= store_new_frame;
    end
  end

  // PREFIX COUNTS
  // Crossings are ordered lane 0 x, y, z, then lane 1 and so on. The lane
  // sums go through a three-level parallel prefix to keep the stage short.
  function automatic logic [7:0][4:0] prefix_level(input logic [7:0][4:0] sums, input int span);
    for (int l = 0; l < 8; l++) begin
      prefix_level[l] = (l >= span) ? sums[l] + sums[l-span] : sums[l];
    end
  endfunction

  logic [7:0][4:0]      lane_count;
  logic [7:0][4:0]      sum_1;
  logic [7:0][4:0]      sum_2;
  logic [7:0][4:0]      sum_4;
  logic [7:0][4:0]      lane_ahead;
  logic [7:0][2:0][4:0] prefix;
  logic [4:0]           total;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_count[l] = 5'(lane_cross[l][0]) + 5'(lane_cross[l][1]) + 5'(lane_cross[l][2]);
    end
  end

  assign sum_1 = prefix_level(lane_count, 1);
  assign sum_2 = prefix_level(sum_1, 2);
  assign sum_4 = prefix_level(sum_2, 4);
  assign total = sum_4[7];

  always_comb begin
    lane_ahead[0] = 5'd0;
    for (int l = 1; l < 8; l++) begin
      lane_ahead[l] = sum_4[l-1];
    end
    for (int l = 0; l < 8; l++) begin
      prefix[l][0] = lane_ahead[l];
      prefix[l][1] = lane_ahead[l] + 5'(lane_cross[l][0]);
      prefix[l][2] = lane_ahead[l] + 5'(lane_cross[l][0]) + 5'(lane_cross[l][1]);
    end
  end

  // STAGE 1
  logic                  c1_valid;
  logic                  c1_header;
  logic [4:0]            c1_total;
  logic [7:0][2:0][4:0]  c1_prefix;
  logic [12:0]           c1_num;
  logic                  c1_parity;
  logic [27:0]           c1_tag;
  logic                  c1_new_frame;
  logic [7:0]            c1_lane_valid;
  logic [7:0][5:0]       c1_x;
  logic [7:0][5:0]       c1_y;
  logic [7:0][5:0]       c1_z;
  logic [7:0][7:0]       c1_code;
  logic [7:0][2:0]       c1_cross;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid      <= 1'b0;
      c1_header     <= 1'b0;
      c1_total      <= 5'd0;
      c1_lane_valid <= 8'd0;
      c1_cross      <= '0;
    end else if (advance) begin
      c1_valid      <= beat_valid;
      c1_header     <= beat_header;
      c1_total      <= total;
      c1_lane_valid <= lane_valid;
      c1_cross      <= lane_cross;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && beat_valid) begin
      c1_prefix    <= prefix;
      c1_num       <= beat_num;
      c1_parity    <= beat_parity;
      c1_tag       <= beat_tag;
      c1_new_frame <= beat_new_frame;
      c1_x         <= lane_x;
      c1_y         <= lane_y;
      c1_z         <= lane_z;
      c1_code      <= lane_code;
    end
  end

  // VERTEX COUNT
  logic [16:0] vertex_count;  // vertices of the current block so far
  logic        first_block;   // no header seen since reset

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertex_count      <= 17'd0;
      vertices_numbered <= 32'd0;
    end else if (advance) begin
      vertex_count      <= c1_header ? 17'd0 : vertex_count + 17'(c1_total);
      vertices_numbered <= vertices_numbered + 32'(c1_total);
    end
  end

  // BLOCK BASE AND TAG
  // A block without the new-frame flag continues from the other parity's
  // base, whose block has just ended, so its count is complete here.
  logic [31:0] base_continued;

  assign base_continued = block_base[~c1_parity] + 32'(vertex_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_block <= 1'b1;
      block_base  <= '0;
      block_tag   <= '0;
    end else if (advance && c1_valid && c1_header) begin
      first_block            <= 1'b0;
      block_base[c1_parity]  <= (c1_new_frame || first_block) ? cfg_vertex_base : base_continued;
      block_tag[c1_parity]   <= c1_tag;
    end
  end

  // STAGE 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_valid      <= 1'b0;
      counted_header     <= 1'b0;
      counted_lane_valid <= 8'd0;
      counted_cross      <= '0;
    end else if (advance) begin
      counted_valid      <= c1_valid;
      counted_header     <= c1_header;
      counted_lane_valid <= c1_lane_valid;
      counted_cross      <= c1_cross;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && c1_valid) begin
      counted_num    <= c1_num;
      counted_parity <= c1_parity;
      counted_x      <= c1_x;
      counted_y      <= c1_y;
      counted_z      <= c1_z;
      counted_code   <= c1_code;
      for (int l = 0; l < 8; l++) begin
        for (int a = 0; a < 3; a++) begin
          counted_index[l][a] <= vertex_count + 17'(c1_prefix[l][a]);
        end
      end
    end
  end

  // CHECKS
  count_step: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(advance && !c1_header) || vertex_count == $past(vertex_count) + 17'($past(c1_total)));

  count_block_start: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(advance && c1_header) || vertex_count == 17'd0);

  count_hold: assert property (@(posedge clk) disable iff (!rst_n)
    $past(advance) || vertex_count == $past(vertex_count));

endmodule
