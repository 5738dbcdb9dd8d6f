// Packs each beat's crossings into eight divider slots in index order.
module crossing_compactor (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  advance,
  output logic                  crossing_room,

  // BEAT, one stage ahead of the lanes
  input  logic                  store_valid,
  input  logic                  store_header,
  input  logic [27:0]           store_tag,

  // LANES
  input  logic [7:0][2:0]       lane_cross,
  input  logic [7:0][15:0]      lane_d0,
  input  logic [7:0][2:0][15:0] lane_d1,
  input  logic [7:0][5:0]       lane_x,
  input  logic [7:0][5:0]       lane_y,
  input  logic [7:0][5:0]       lane_z,

  // DIVIDER SLOTS
  input  logic                  divider_advance,
  output logic [7:0]            slot_valid,
  output logic [7:0][15:0]      slot_d0,
  output logic [7:0][15:0]      slot_d1,
  output logic [7:0][20:0]      slot_payload    // tag marker, then z, y, x, axis
);

  localparam int DEPTH = 3;

  // CLOCK GATE
  logic unit_clk;
  logic busy;

  clock_gate gate (
    .clk         (clk),
    .enable      (advance | (divider_advance & busy)),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // HEADER ALIGNED WITH THE LANES
  logic        header;
  logic [27:0] header_tag;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= 1'b0;
    end else if (advance) begin
      header <= store_valid & store_header;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (advance && store_valid && store_header) begin
      header_tag <= store_tag;
    end
  end

  // LANE BOUNDS
  function automatic logic [7:0][4:0] prefix_level(input logic [7:0][4:0] sums, input int span);
    for (int l = 0; l < 8; l++) begin
      prefix_level[l] = (l >= span) ? sums[l] + sums[l-span] : sums[l];
    end
  endfunction

  logic [7:0][4:0] lane_count;
  logic [7:0][4:0] sum_1;
  logic [7:0][4:0] sum_2;
  logic [7:0][4:0] sum_4;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_count[l] = 5'(lane_cross[l][0]) + 5'(lane_cross[l][1]) + 5'(lane_cross[l][2]);
    end
  end

  assign sum_1 = prefix_level(lane_count, 1);
  assign sum_2 = prefix_level(sum_1, 2);
  assign sum_4 = prefix_level(sum_2, 4);

  // INPUT FIFO
  // Beats without crossings are not stored. Headers are, so that the block
  // tag reaches the vertex words in order. The x-edge neighbour of lane l
  // is d0 of lane l-1, and the positions follow from lane 0, so only lane 0
  // keeps its own.
  logic                        push;
  logic                        pop;
  logic [DEPTH-1:0]            entry_header;
  logic [DEPTH-1:0][27:0]      entry_tag;
  logic [DEPTH-1:0][7:0][2:0]  entry_cross;
  logic [DEPTH-1:0][7:0][4:0]  entry_end;      // crossings up to and including the lane
  logic [DEPTH-1:0][7:0][15:0] entry_d0;
  logic [DEPTH-1:0][7:0][15:0] entry_d1_y;
  logic [DEPTH-1:0][7:0][15:0] entry_d1_z;
  logic [DEPTH-1:0][15:0]      entry_d1_x;     // lane 0
  logic [DEPTH-1:0][17:0]      entry_origin;   // z, y, x of lane 0
  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;
  logic [1:0]                  fill;
  logic [1:0]                  fill_after;

  assign push       = advance & (header | (|lane_cross));
  assign fill_after = fill + 2'(push) - 2'(pop);

  always_ff @(posedge unit_clk) begin
    if (push) begin
      entry_header[write_pointer] <= header;
      entry_tag[write_pointer]    <= header_tag;
      entry_cross[write_pointer]  <= lane_cross;
      entry_end[write_pointer]    <= sum_4;
      entry_d0[write_pointer]     <= lane_d0;
      entry_d1_x[write_pointer]   <= lane_d1[0][0];
      entry_origin[write_pointer] <= {lane_z[0], lane_y[0], lane_x[0]};
      for (int l = 0; l < 8; l++) begin
        entry_d1_y[write_pointer][l] <= lane_d1[l][1];
        entry_d1_z[write_pointer][l] <= lane_d1[l][2];
      end
    end
  end

  // Two free entries are enough although the whole beat pipeline is longer,
  // because advance freezes all of it. Only the room and advance registers
  // stand between the fill level and the last push.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fill          <= 2'd0;
      crossing_room <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      fill          <= fill_after;
      crossing_room <= fill_after <= 2'(DEPTH - 2);
    end
  end

  // HEAD AND PASSES
  logic                  head_valid;
  logic                  head_header;
  logic [27:0]           head_tag;
  logic [7:0][2:0]       head_cross;
  logic [7:0][4:0]       head_end;
  logic [7:0][15:0]      head_d0;
  logic [7:0][2:0][15:0] head_d1;
  logic [17:0]           head_origin;
  logic [1:0]            pass;
  logic [4:0]            pass_base;
  logic                  last_pass;

  assign head_valid  = fill != 2'd0;
  assign head_header = entry_header[read_pointer];
  assign head_tag    = entry_tag[read_pointer];
  assign head_cross  = entry_cross[read_pointer];
  assign head_end    = entry_end[read_pointer];
  assign head_d0     = entry_d0[read_pointer];
  assign head_origin = entry_origin[read_pointer];
  assign pass_base   = {pass, 3'd0};
  assign last_pass   = head_header | (head_end[7] <= pass_base + 5'd8);
  assign pop         = divider_advance & head_valid & last_pass;

  always_comb begin
    head_d1[0][0] = entry_d1_x[read_pointer];
    for (int l = 1; l < 8; l++) begin
      head_d1[l][0] = head_d0[l-1];
    end
    for (int l = 0; l < 8; l++) begin
      head_d1[l][1] = entry_d1_y[read_pointer][l];
      head_d1[l][2] = entry_d1_z[read_pointer][l];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 2'd0;
    end else if (divider_advance && head_valid) begin
      pass <= last_pass ? 2'd0 : pass + 2'd1;
    end
  end

  // STAGE A, LANE SELECTION
  logic [7:0]            a_valid;
  logic                  a_marker;
  logic [27:0]           a_tag;
  logic [17:0]           a_origin;
  logic [7:0][2:0]       a_lane;
  logic [7:0][2:0]       a_cross;
  logic [7:0][1:0]       a_rank;      // crossing of its lane that the slot takes
  logic [7:0][15:0]      a_d0;
  logic [7:0][2:0][15:0] a_d1;
  logic [7:0]            select_valid;
  logic [7:0][2:0]       select_lane;
  logic [7:0][2:0]       select_cross;
  logic [7:0][1:0]       select_rank;
  logic [7:0][15:0]      select_d0;
  logic [7:0][2:0][15:0] select_d1;
  logic [7:0][4:0]       lane_start;

  always_comb begin
    lane_start[0] = 5'd0;
    for (int l = 1; l < 8; l++) begin
      lane_start[l] = head_end[l-1];
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [4:0] rank;
      rank            = pass_base + 5'(s);
      select_valid[s] = ~head_header & (rank < head_end[7]);
      select_lane[s]  = '0;
      select_cross[s] = '0;
      select_rank[s]  = '0;
      select_d0[s]    = '0;
      select_d1[s]    = '0;
      for (int l = 0; l < 8; l++) begin
        logic       hit;
        logic [1:0] offset;
        hit    = (lane_start[l] <= rank) & (rank < head_end[l]);
        offset = 2'(rank - lane_start[l]);
        select_lane[s]  |= {3{hit}} & 3'(l);
        select_cross[s] |= {3{hit}} & head_cross[l];
        select_rank[s]  |= {2{hit}} & offset;
        select_d0[s]    |= {16{hit}} & head_d0[l];
        select_d1[s]    |= {48{hit}} & head_d1[l];
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid  <= 8'd0;
      a_marker <= 1'b0;
    end else if (divider_advance) begin
      a_valid  <= {8{head_valid}} & select_valid;
      a_marker <= head_valid & head_header;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (divider_advance && head_valid) begin
      a_tag    <= head_tag;
      a_origin <= head_origin;
      a_lane   <= select_lane;
      a_cross  <= select_cross;
      a_rank   <= select_rank;
      a_d0     <= select_d0;
      a_d1     <= select_d1;
    end
  end

  // STAGE B, AXIS AND POSITION
  // The slot takes the first, second or third set flag of its lane. Its
  // position is lane 0's moved on by the lane number, with x wrapping at 33.
  logic [7:0][1:0]  axis;
  logic [7:0][17:0] position;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [5:0] x_sum;
      logic       x_wrap;
      logic       y_wrap;
      case (a_rank[s])
        2'd0:    axis[s] = a_cross[s][0] ? 2'd0 : (a_cross[s][1] ? 2'd1 : 2'd2);
        2'd1:    axis[s] = (a_cross[s][0] & a_cross[s][1]) ? 2'd1 : 2'd2;
        default: axis[s] = 2'd2;
      endcase
      x_sum             = a_origin[5:0] + 6'(a_lane[s]);
      x_wrap            = x_sum >= 6'd33;
      y_wrap            = x_wrap & (a_origin[11:6] == 6'd32);
      position[s][5:0]  = x_wrap ? x_sum - 6'd33 : x_sum;
      position[s][11:6] = y_wrap ? 6'd0 : a_origin[11:6] + 6'(x_wrap);
      position[s][17:12] = a_origin[17:12] + 6'(y_wrap);
    end
  end

  // A header takes one cycle and carries the block tag in slots 0 and 1,
  // marked, down the divider lanes.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 8'd0;
    end else if (divider_advance) begin
      slot_valid <= a_marker ? 8'h03 : a_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (divider_advance && a_marker && s < 2) begin
        slot_payload[s] <= {1'b1, (s == 0) ? a_tag[19:0] : {12'd0, a_tag[27:20]}};
      end else if (divider_advance && a_valid[s]) begin
        slot_d0[s]      <= a_d0[s];
        slot_d1[s]      <= a_d1[s][axis[s]];
        slot_payload[s] <= {1'b0, position[s], axis[s]};
      end
    end
  end

  assign busy = head_valid | (|a_valid) | a_marker | (|slot_valid);

  // CHECKS
  fifo_bounded: assert property (@(posedge clk) disable iff (!rst_n) !(push && fill == 2'(DEPTH) && !pop));

endmodule
