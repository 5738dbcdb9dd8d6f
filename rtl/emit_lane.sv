// Case-table read and edge resolution for one surface cube at a time.
module emit_lane (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // CASE-TABLE FETCH
  input  logic              fetch_valid,
  input  logic [7:0]        fetch_code,
  output logic              fetch_take,

  // HEAD CUBE
  input  logic              head_valid,
  input  logic [5:0]        head_x,
  input  logic [5:0]        head_y,
  input  logic [5:0]        head_z,
  input  logic              head_parity,
  input  logic              head_face,
  input  logic [7:0]        head_face_seq,
  input  logic [7:0]        head_code,
  input  logic [11:0][16:0] head_edge_index,
  output logic              head_take,

  input  logic [1:0][31:0]  block_base,        // by parity

  // CASE TABLE
  output logic              table_en,
  output logic              table_write,
  output logic [7:0]        table_addr,
  output logic [63:0]       table_wdata,
  input  logic [63:0]       table_rdata,
  input  logic              table_wr_valid,
  input  logic [7:0]        table_wr_entry,
  input  logic [63:0]       table_wr_data,

  // WAITING ENTRY
  input  logic [7:0]        alloc_seq,
  input  logic              alloc_free,
  output logic              alloc_take,

  // TRIANGLE TO THE FIFO, OR EDGE VALUES INTO A WAITING ENTRY
  output logic              tri_valid,
  output logic [95:0]       tri_data,          // three indices, also the fill values
  input  logic              tri_ready,
  output logic              fill_valid,
  output logic [2:0]        fill_entry,
  output logic [1:0]        fill_group,        // edges g, g + 4 and g + 8
  output logic [2:0]        fill_used,
  output logic [2:0]        fill_face,         // edge to be looked up
  output logic [63:0]       fill_case,
  output logic              fill_last,
  output logic [5:0]        fill_x,
  output logic [5:0]        fill_y,
  output logic [5:0]        fill_z,
  output logic              fill_parity,
  input  logic              fill_ready,

  output logic [1:0]        lane_busy          // by parity
);

  // Reads in flight plus entries not yet used. Three keep one cube a cycle
  // going through the two-cycle table read.
  localparam int READS = 3;

  logic       s1_valid;
  logic       s2_valid;
  logic       s1_face_cube;
  logic       s2_face_cube;
  logic       s1_move;
  logic       s2_move;
  logic [1:0] outstanding;

  // CLOCK GATE
  logic lane_clk;
  logic lane_enable;

  assign lane_enable = fetch_valid | head_valid | (outstanding != 2'd0) | s1_valid | s2_valid;

  clock_gate gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // CASE-TABLE PORT
  // A table write from the register port takes the cycle, and the fetch waits.
  assign fetch_take  = fetch_valid & ~table_wr_valid & (outstanding != 2'(READS));
  assign table_en    = table_wr_valid | fetch_take;
  assign table_write = table_wr_valid;
  assign table_addr  = table_wr_valid ? table_wr_entry : fetch_code;
  assign table_wdata = table_wr_data;

  // READ RETURN
  logic [1:0] read_stage;   // macro access, capture holds the entry

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], fetch_take};
    end
  end

  // ENTRY QUEUE
  // The capture register changes with every later read, so each entry is
  // copied here unless it is used in the cycle it lands.
  logic [READS-1:0][63:0] entry_queue;
  logic [1:0]             entry_count;
  logic                   entry_valid;
  logic [63:0]            entry;
  logic                   consume;
  logic                   landing;
  logic                   push;

  assign landing     = read_stage[1];
  assign entry_valid = (entry_count != 2'd0) | landing;
  assign entry       = (entry_count != 2'd0) ? entry_queue[0] : table_rdata;
  assign push        = landing & ~(entry_count == 2'd0 & consume);

  always_ff @(posedge lane_clk) begin
    if (consume && entry_count != 2'd0) begin
      for (int i = 0; i < READS - 1; i++) begin
        entry_queue[i] <= entry_queue[i+1];
      end
      if (push) begin
        entry_queue[entry_count - 2'd1] <= table_rdata;
      end
    end else if (push) begin
      entry_queue[entry_count] <= table_rdata;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
      outstanding <= '0;
    end else begin
      entry_count <= entry_count + 2'(push) - 2'(consume & (entry_count != 2'd0));
      outstanding <= outstanding + 2'(fetch_take) - 2'(consume);
    end
  end

  // HEAD CUBE CONTROL
  // A cube without face edges sends one triangle a step. A face cube fills
  // its waiting entry instead, one step for each group of edges g, g + 4 and
  // g + 8 that holds a crossing edge, and the entry keeps its case entry.
  logic [2:0]  count;
  logic [2:0]  triangle;
  logic [3:0]  groups_done;
  logic [11:0] crossing;
  logic [3:0]  groups_left;
  logic [1:0]  group;
  logic        allocated;
  logic        last;
  logic        head_ready;
  logic        may_start;
  logic        face_busy;
  logic        s1_load;
  logic        s1_free;
  logic        skip;

  function automatic logic crosses(input logic [7:0] code, input logic [3:0] edge_number);
    logic [2:0] corner;
    logic [2:0] other;
    case (edge_number[3:2])
      2'd0:    corner = {edge_number[1], edge_number[0], 1'b0};
      2'd1:    corner = {edge_number[1], 1'b0, edge_number[0]};
      default: corner = {1'b0, edge_number[1], edge_number[0]};
    endcase
    other = corner | ((edge_number[3:2] == 2'd0) ? 3'd1 : (edge_number[3:2] == 2'd1) ? 3'd2 : 3'd4);
    return code[corner] ^ code[other];
  endfunction

  always_comb begin
    for (int e = 0; e < 12; e++) begin
      crossing[e] = crosses(head_code, 4'(e));
    end
    for (int g = 0; g < 4; g++) begin
      groups_left[g] = (crossing[g] | crossing[g+4] | crossing[g+8]) & ~groups_done[g];
    end
    group = 2'd0;
    for (int g = 3; g >= 0; g--) begin
      if (groups_left[g]) begin
        group = 2'(g);
      end
    end
  end

  // Counts above five come only from a table that was never loaded, so they
  // are cut to the five slots of an entry.
  assign count      = (entry[3:0] > 4'd5) ? 3'd5 : entry[2:0];
  assign last       = head_face ? ((groups_left & ~(4'd1 << group)) == 4'd0)
                                : ((count == 3'd0) || (triangle == count - 3'd1));
  assign head_ready = head_valid & entry_valid;
  assign s1_free    = ~s1_valid | s1_move;

  // The case entry of a face cube is held until its last fill leaves, so the
  // next face cube waits for the stages to clear.
  assign face_busy  = (s1_valid & s1_face_cube) | (s2_valid & s2_face_cube);
  assign may_start  = ~head_face | allocated
                    | (alloc_free & (alloc_seq == head_face_seq) & ~face_busy);

  assign skip       = head_ready & ~head_face & (count == 3'd0);
  assign s1_load    = head_ready & may_start & s1_free & ~skip;
  assign consume    = (s1_load & last) | skip;
  assign head_take  = consume;
  assign alloc_take = s1_load & head_face & ~allocated;

  logic [63:0] face_case;

  always_ff @(posedge lane_clk) begin
    if (alloc_take) begin
      face_case <= entry;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      triangle    <= '0;
      groups_done <= '0;
      allocated   <= 1'b0;
    end else if (s1_load) begin
      triangle    <= (last | head_face) ? 3'd0 : triangle + 3'd1;
      groups_done <= (last | ~head_face) ? 4'd0 : groups_done | (4'd1 << group);
      allocated   <= ~last & (allocated | head_face);
    end
  end

  // EDGE SELECTION
  logic [2:0][3:0] vertex_edge;
  logic [2:0]      vertex_face;
  logic [2:0]      vertex_used;

  function automatic logic face_edge(input logic [3:0] edge_number, input logic [5:0] x,
                                     input logic [5:0] y, input logic [5:0] z);
    logic x1;
    logic y1;
    logic z1;
    x1 = (x == 6'd1);
    y1 = (y == 6'd1);
    z1 = (z == 6'd1);
    case (edge_number[3:2])
      2'd0:    return (y1 & ~edge_number[0]) | (z1 & ~edge_number[1]);
      2'd1:    return (x1 & ~edge_number[0]) | (z1 & ~edge_number[1]);
      2'd2:    return (x1 & ~edge_number[0]) | (y1 & ~edge_number[1]);
      default: return 1'b0;
    endcase
  endfunction

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      if (head_face) begin
        vertex_edge[j] = {2'(j), group};
        vertex_used[j] = crossing[4*j + int'(group)];
      end else begin
        vertex_edge[j] = entry[4 + 12 * triangle + 4 * j +: 4];
        vertex_used[j] = 1'b1;
      end
      vertex_face[j] = head_face & face_edge(vertex_edge[j], head_x, head_y, head_z);
    end
  end

  // BLOCK BASES
  // The bases are copied here and the 32-bit add is split: a 17-bit add on
  // the low bits selects the upper bits or their registered increment. A base
  // only changes at a header, long before a cube of its parity gets here.
  logic [1:0][31:0] base_copy;
  logic [1:0][14:0] base_high_next;   // upper base bits plus one, by parity

  always_ff @(posedge lane_clk) begin
    base_copy <= block_base;
    for (int p = 0; p < 2; p++) begin
      base_high_next[p] <= block_base[p][31:17] + 15'd1;
    end
  end

  // STAGE 1, edge indices
  logic [2:0]      s1_entry;
  logic [1:0]      s1_group;
  logic [2:0]      s1_used;
  logic            s1_last;
  logic            s1_parity;
  logic [5:0]      s1_x;
  logic [5:0]      s1_y;
  logic [5:0]      s1_z;
  logic [2:0]      s1_vertex_face;
  logic [2:0][3:0] s1_vertex_edge;
  logic [2:0][16:0] s1_vertex_index;
  logic [31:0]     s1_base;
  logic [14:0]     s1_base_high_next;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_free) begin
      s1_valid <= s1_load;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (s1_load) begin
      s1_face_cube   <= head_face;
      s1_entry       <= head_face_seq[2:0];
      s1_group       <= group;
      s1_used        <= vertex_used;
      s1_last        <= last;
      s1_parity      <= head_parity;
      s1_x           <= head_x;
      s1_y           <= head_y;
      s1_z           <= head_z;
      s1_vertex_face <= vertex_face;
      s1_vertex_edge <= vertex_edge;
      s1_base        <= base_copy[head_parity];
      s1_base_high_next <= base_high_next[head_parity];
      for (int j = 0; j < 3; j++) begin
        s1_vertex_index[j] <= (vertex_edge[j] < 4'd12) ? head_edge_index[vertex_edge[j]] : '0;
      end
    end
  end

  // STAGE 2, global indices
  logic [2:0]  s2_entry;
  logic [1:0]  s2_group;
  logic [2:0]  s2_used;
  logic        s2_last;
  logic        s2_parity;
  logic [5:0]  s2_x;
  logic [5:0]  s2_y;
  logic [5:0]  s2_z;
  logic [2:0]  s2_vertex_face;
  logic [95:0] s2_data;
  assign s1_move = s1_valid & (~s2_valid | s2_move);
  assign s2_move = s2_valid & (s2_face_cube ? fill_ready : tri_ready);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (~s2_valid | s2_move) begin
      s2_valid <= s1_move;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (s1_move) begin
      s2_face_cube   <= s1_face_cube;
      s2_entry       <= s1_entry;
      s2_group       <= s1_group;
      s2_used        <= s1_used;
      s2_last        <= s1_last;
      s2_parity      <= s1_parity;
      s2_x           <= s1_x;
      s2_y           <= s1_y;
      s2_z           <= s1_z;
      s2_vertex_face <= s1_vertex_face;
      for (int j = 0; j < 3; j++) begin
        logic [17:0] low;
        low = {1'b0, s1_base[16:0]} + {1'b0, s1_vertex_index[j]};
        if (s1_vertex_face[j]) begin
          s2_data[32*j +: 32] <= {28'd0, s1_vertex_edge[j]};
        end else begin
          s2_data[32*j +: 32] <= {low[17] ? s1_base_high_next : s1_base[31:17], low[16:0]};
        end
      end
    end
  end

  // OUTPUTS
  assign tri_valid     = s2_valid & ~s2_face_cube;
  assign tri_data      = s2_data;
  assign fill_valid    = s2_valid & s2_face_cube;
  assign fill_entry    = s2_entry;
  assign fill_group    = s2_group;
  assign fill_used     = s2_used;
  assign fill_last     = s2_last;
  assign fill_face     = s2_vertex_face;
  assign fill_case     = face_case;
  assign fill_x        = s2_x;
  assign fill_y        = s2_y;
  assign fill_z        = s2_z;
  assign fill_parity   = s2_parity;

  always_comb begin
    lane_busy = '0;
    if (s1_valid) begin
      lane_busy[s1_parity] = 1'b1;
    end
    if (s2_valid && s2_face_cube) begin
      lane_busy[s2_parity] = 1'b1;
    end
  end

  // CHECKS
  for (genvar p = 0; p < 2; p++) begin : parity_check
    base_stable_while_used : assert property (@(posedge clk) disable iff (!rst_n)
      !(s1_valid && s1_parity == p) || block_base[p] == $past(block_base[p]));
  end

  reads_bounded : assert property (@(posedge clk) disable iff (!rst_n)
    outstanding <= 2'(READS));

endmodule
