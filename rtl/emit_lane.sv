// Case-table read and edge resolution for the surface cubes given to one lane.
module emit_lane (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // DISPATCH
  input  logic                  take,
  input  logic                  take_second,
  input  logic [1:0][7:0]       head_code,
  input  logic [1:0]            head_face,
  input  logic [1:0][2:0]       head_on_face,    // x, y and z are 1
  input  logic [1:0]            head_parity,
  input  logic [1:0][16:0]      head_vertex,
  input  logic [1:0][31:0]      base_copy,       // block bases by parity, and their upper bits plus one
  input  logic [1:0][14:0]      base_high_next,
  input  logic [1:0][3:0][11:0] head_far,
  input  logic [1:0][2:0][6:0]  head_near,
  input  logic [1:0][8:0][3:0]  walk_seq,        // face edges 0, 1, 2, 4, 5, 6, 8, 9, 10, a cycle after take
  input  logic [1:0][1:0]       walk_known,      // edge 0 or edge 8 comes with its reply
  input  logic [1:0][1:0][31:0] walk_value,
  input  logic [1:0][5:0]       walk_order,
  output logic [1:0]            load,            // cubes held
  output logic [1:0]            lane_busy,       // parities of the cubes held

  // REPLIES
  input  logic [15:0]           received,
  input  logic                  reply_valid,
  input  logic [3:0]            reply_seq,
  input  logic [31:0]           reply_data,

  // CASE TABLE
  output logic                  table_en,
  output logic                  table_write,
  output logic [7:0]            table_addr,
  output logic [63:0]           table_wdata,
  input  logic [63:0]           table_rdata,
  input  logic                  table_wr_valid,
  input  logic [7:0]            table_wr_entry,
  input  logic [63:0]           table_wr_data,

  // TRIANGLES TO THE PORT
  output logic                  tri_valid,
  output logic [95:0]           tri_data,
  input  logic                  tri_ready,

  // FACE CUBES, PARKED ONE TRIANGLE A STEP
  output logic                  park_valid,
  output logic                  park_first,
  output logic                  park_last,
  output logic [5:0]            park_order,
  output logic [2:0]            park_count,
  output logic [2:0]            park_triangle,
  output logic [3:0]            park_base,
  output logic [2:0][32:0]      park_vertex,     // {waits, request number} or {0, index}
  output logic [15:0]           park_read,       // request numbers read, given back with the last step
  output logic [15:0]           park_asked,      // request numbers asked for
  input  logic                  park_grant,
  input  logic [3:0]            park_grant_base
);

  localparam int SLOTS = 3;

  logic s1_valid;
  logic s2_valid;
  logic s1_move;
  logic s2_move;

  // CLOCK GATE
  logic       lane_clk;
  logic       lane_enable;
  logic [2:0] read_stage;   // port register, macro access, capture holds the entry
  logic       walk_pending; // the cube taken last cycle is walked now
  logic       walk_fill;    // its walk is written into the slot

  assign lane_enable = take | walk_pending | walk_fill | (load != 2'd0) | (read_stage != '0) | s1_valid | s2_valid
                     | table_wr_valid | table_en;

  clock_gate gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // CASE-TABLE PORT
  // The macro pins come from registers next to the macro, so a read lands a
  // cycle later than the take. The compactor gives no cube in a cycle with a
  // table write, so the read for a new cube always goes out a cycle after it
  // is taken.
  logic write_clk;

  clock_gate write_gate (
    .clk         (clk),
    .enable      (table_wr_valid),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_en    <= 1'b0;
      table_write <= 1'b0;
      read_stage  <= '0;
    end else begin
      table_en    <= table_wr_valid | take;
      table_write <= table_wr_valid;
      read_stage  <= {read_stage[1:0], take & ~table_wr_valid};
    end
  end

  always_ff @(posedge lane_clk) begin
    if (table_wr_valid | take) begin
      table_addr <= table_wr_valid ? table_wr_entry : head_code[take_second];
    end
  end

  always_ff @(posedge write_clk) begin
    table_wdata <= table_wr_data;
  end

  // CUBE SLOTS
  // A face edge carries its request number in the low bits of the field that
  // holds the index difference of a local edge.
  typedef struct packed {
    logic [7:0]      code;
    logic            face;
    logic [2:0]      on_face;
    logic            parity;
    logic [16:0]     vertex;
    logic [3:0][7:0] far_high;
    logic [2:0][2:0] near_high;
  } taken_record;

  typedef struct packed {
    logic [1:0][3:0]  side;                    // edges 6 and 10
    logic [1:0]       known;
    logic [1:0][31:0] value;
    logic [5:0]       order;
  } walked_record;

  taken_record  [SLOTS-1:0]    slot_taken;
  walked_record [SLOTS-1:0]    slot_walked;
  logic [SLOTS-1:0]            slot_held;
  logic [SLOTS-1:0][3:0][3:0]  slot_far_low;
  logic [SLOTS-1:0][2:0][3:0]  slot_near_low;
  logic [SLOTS-1:0][63:0]      slot_entry;
  logic [SLOTS-1:0]            slot_landed;

  logic [1:0] write_slot;
  logic [1:0] head_slot;
  logic [1:0] land_slot;
  logic       landing;
  logic       consume;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  assign landing = read_stage[2];

  // The walk of a taken face cube comes a cycle later and is registered at
  // the lane, because it crosses the die from the lookup unit. Its request
  // numbers, cached replies and order are written into the slot in the next
  // cycle, still before the entry lands.
  logic [1:0]       walk_slot;
  logic             walk_second;
  logic [1:0]       fill_slot;
  logic [8:0][3:0]  fill_seq;
  logic [1:0]       fill_known;
  logic [1:0][31:0] fill_value;
  logic [5:0]       fill_order;
  logic             fill_clk;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_pending <= 1'b0;
      walk_fill    <= 1'b0;
    end else begin
      walk_pending <= take;
      walk_fill    <= walk_pending;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (take) begin
      walk_slot   <= write_slot;
      walk_second <= take_second;
    end
  end

  clock_gate fill_gate (
    .clk         (clk),
    .enable      (walk_pending),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_slot  <= walk_slot;
    fill_seq   <= walk_seq[walk_second];
    fill_known <= walk_known[walk_second];
    fill_value <= walk_value[walk_second];
    fill_order <= walk_order[walk_second];
  end

  // Each slot loads through gated clocks of its own at take, walk and
  // landing, so that it holds without feedback multiplexers. The low bits of
  // the edge fields are loaded at take and again by the walk.
  logic [SLOTS-1:0] take_clk;
  logic [SLOTS-1:0] walk_clk;
  logic [SLOTS-1:0] land_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : slot_gates
    clock_gate take_gate (
      .clk         (clk),
      .enable      (take && write_slot == 2'(s)),
      .test_enable (test_enable),
      .gated_clk   (take_clk[s])
    );

    clock_gate walk_gate (
      .clk         (clk),
      .enable      (walk_fill && fill_slot == 2'(s)),
      .test_enable (test_enable),
      .gated_clk   (walk_clk[s])
    );

    clock_gate land_gate (
      .clk         (clk),
      .enable      (landing && land_slot == 2'(s)),
      .test_enable (test_enable),
      .gated_clk   (land_clk[s])
    );

    taken_record  taken;
    walked_record walked;
    logic [63:0]  entry_word;

    always_ff @(posedge take_clk[s]) begin
      taken.code    <= head_code[take_second];
      taken.face    <= head_face[take_second];
      taken.on_face <= head_on_face[take_second];
      taken.parity  <= head_parity[take_second];
      taken.vertex  <= head_vertex[take_second];
      for (int k = 0; k < 4; k++) begin
        taken.far_high[k] <= head_far[take_second][k][11:4];
      end
      for (int k = 0; k < 3; k++) begin
        taken.near_high[k] <= head_near[take_second][k][6:4];
      end
    end

    always_ff @(posedge walk_clk[s]) begin
      walked.side  <= {fill_seq[8], fill_seq[5]};
      walked.known <= fill_known;
      walked.value <= fill_value;
      walked.order <= fill_order;
    end

    always_ff @(posedge land_clk[s]) begin
      entry_word <= table_rdata;
    end

    assign slot_taken[s]  = taken;
    assign slot_walked[s] = walked;
    assign slot_entry[s]  = entry_word;
  end

  always_ff @(posedge lane_clk) begin
    if (take) begin
      for (int k = 0; k < 4; k++) begin
        slot_far_low[write_slot][k] <= head_far[take_second][k][3:0];
      end
      for (int k = 0; k < 3; k++) begin
        slot_near_low[write_slot][k] <= head_near[take_second][k][3:0];
      end
    end
    if (walk_fill) begin
      logic       x1;
      logic       y1;
      logic       z1;
      logic [8:0] face_field;
      x1 = slot_taken[fill_slot].on_face[0];
      y1 = slot_taken[fill_slot].on_face[1];
      z1 = slot_taken[fill_slot].on_face[2];
      face_field = {x1, y1, x1 | y1, x1, z1, x1 | z1, y1, z1, y1 | z1} & {9{slot_taken[fill_slot].face}};
      if (face_field[0]) slot_far_low[fill_slot][0]  <= fill_seq[0];
      if (face_field[1]) slot_far_low[fill_slot][1]  <= fill_seq[1];
      if (face_field[2]) slot_near_low[fill_slot][0] <= fill_seq[2];
      if (face_field[3]) slot_far_low[fill_slot][2]  <= fill_seq[3];
      if (face_field[4]) slot_far_low[fill_slot][3]  <= fill_seq[4];
      if (face_field[6]) slot_near_low[fill_slot][1] <= fill_seq[6];
      if (face_field[7]) slot_near_low[fill_slot][2] <= fill_seq[7];
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot  <= '0;
      head_slot   <= '0;
      land_slot   <= '0;
      load        <= '0;
      slot_landed <= '0;
      slot_held   <= '0;
    end else begin
      if (take) begin
        write_slot <= next_slot(write_slot);
      end
      if (landing) begin
        land_slot <= next_slot(land_slot);
      end
      if (consume) begin
        head_slot <= next_slot(head_slot);
      end
      load <= load + 2'(take) - 2'(consume);
      for (int s = 0; s < SLOTS; s++) begin
        if (take && write_slot == 2'(s)) begin
          slot_landed[s] <= 1'b0;
          slot_held[s]   <= 1'b1;
        end else begin
          if (landing && land_slot == 2'(s)) begin
            slot_landed[s] <= 1'b1;
          end
          if (consume && head_slot == 2'(s)) begin
            slot_held[s] <= 1'b0;
          end
        end
      end
    end
  end

  // HEAD CUBE
  logic [7:0]       code;
  logic             face_cube;
  logic [2:0]       on_face;
  logic [3:0][11:0] far;
  logic [2:0][6:0]  near;
  logic [1:0][3:0]  side;
  logic [63:0]      entry;
  logic             head_valid;
  logic             entry_ready;

  assign code        = slot_taken[head_slot].code;
  assign face_cube   = slot_taken[head_slot].face;
  assign on_face     = slot_taken[head_slot].on_face;
  assign side        = slot_walked[head_slot].side;
  assign head_valid  = (load != 2'd0);
  assign entry_ready = slot_landed[head_slot] | (landing & (land_slot == head_slot));
  assign entry       = slot_landed[head_slot] ? slot_entry[head_slot] : table_rdata;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      far[k] = {slot_taken[head_slot].far_high[k], slot_far_low[head_slot][k]};
    end
    for (int k = 0; k < 3; k++) begin
      near[k] = {slot_taken[head_slot].near_high[k], slot_near_low[head_slot][k]};
    end
  end

  // GLOBAL INDEX OF THE VOXEL'S FIRST EDGE
  // A 17-bit add on the low bits selects the upper base bits or their
  // registered increment.
  logic        parity;
  logic [17:0] vertex_low;
  logic [31:0] cube_global;

  assign parity      = slot_taken[head_slot].parity;
  assign vertex_low  = {1'b0, base_copy[parity][16:0]} + {1'b0, slot_taken[head_slot].vertex};
  assign cube_global = {vertex_low[17] ? base_high_next[parity] : base_copy[parity][31:17], vertex_low[16:0]};

  always_comb begin
    lane_busy = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_held[s]) begin
        lane_busy[slot_taken[s].parity] = 1'b1;
      end
    end
  end

  // HEAD CUBE CONTROL
  // Every cube sends one triangle a step. Counts above five come only from a
  // table that was never loaded, so they are cut to the five slots of an
  // entry. A cube without triangles is dropped, except a face cube, which
  // still takes one step so that its request numbers are given back.
  logic [2:0] count;
  logic [2:0] triangle;
  logic       last;
  logic       head_ready;
  logic       s1_load;
  logic       s1_free;
  logic       skip;

  assign count      = (entry[3:0] > 4'd5) ? 3'd5 : entry[2:0];
  assign last       = (count == 3'd0) || (triangle == count - 3'd1);
  assign head_ready = head_valid & entry_ready;
  assign s1_free    = ~s1_valid | s1_move;
  assign skip       = head_ready & ~face_cube & (count == 3'd0);
  assign s1_load    = head_ready & s1_free & ~skip;
  assign consume    = (s1_load & last) | skip;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      triangle <= '0;
    end else if (s1_load) begin
      triangle <= last ? 3'd0 : triangle + 3'd1;
    end
  end

  // EDGE SELECTION
  // Each local vertex becomes the voxel's first index plus an offset. Own
  // edges and those of v-1 follow from the code, older owners from the stored
  // differences, which are negative and stored without their sign. A face
  // vertex carries its request number instead.
  function automatic logic face_edge(input logic [3:0] edge_number, input logic [2:0] flags);
    case (edge_number[3:2])
      2'd0:    return (flags[1] & ~edge_number[0]) | (flags[2] & ~edge_number[1]);
      2'd1:    return (flags[0] & ~edge_number[0]) | (flags[2] & ~edge_number[1]);
      2'd2:    return (flags[0] & ~edge_number[0]) | (flags[1] & ~edge_number[1]);
      default: return 1'b0;
    endcase
  endfunction

  // Edge 0 in the z = 1 slice, edge 4 there and edge 8 in the x = 1 column or
  // the y = 1 row are shared with an earlier cube of the slice, which asked.
  function automatic logic shared_edge(input logic [3:0] edge_number, input logic [2:0] flags);
    case (edge_number)
      4'd0:    return flags[2] & ~flags[1];
      4'd4:    return flags[2] & ~flags[0];
      4'd8:    return flags[0] ^ flags[1];
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [12:0] offset_of(input logic [3:0] edge_number, input logic [7:0] corners,
                                            input logic [3:0][11:0] far_bits,
                                            input logic [2:0][6:0] near_bits);
    logic cross_x;
    logic cross_y;
    logic cross_left_z;
    cross_x      = corners[7] ^ corners[6];
    cross_y      = corners[7] ^ corners[5];
    cross_left_z = corners[6] ^ corners[2];
    case (edge_number)
      4'd0:    return {1'b1, far_bits[0]};
      4'd1:    return {1'b1, far_bits[1]};
      4'd2:    return {6'h3F, near_bits[0]};
      4'd4:    return {1'b1, far_bits[2]};
      4'd5:    return {1'b1, far_bits[3]};
      4'd6:    return 13'h1FFF - 13'(cross_left_z);
      4'd7:    return 13'(cross_x);
      4'd8:    return {6'h3F, near_bits[1]};
      4'd9:    return {6'h3F, near_bits[2]};
      4'd10:   return 13'h1FFF;
      4'd11:   return 13'(cross_x) + 13'(cross_y);
      default: return 13'd0;
    endcase
  endfunction

  function automatic logic [3:0] seq_of(input logic [3:0] edge_number, input logic [3:0][11:0] far_bits,
                                        input logic [2:0][6:0] near_bits, input logic [1:0][3:0] side_bits);
    case (edge_number)
      4'd0:    return far_bits[0][3:0];
      4'd1:    return far_bits[1][3:0];
      4'd2:    return near_bits[0][3:0];
      4'd4:    return far_bits[2][3:0];
      4'd5:    return far_bits[3][3:0];
      4'd6:    return side_bits[0];
      4'd8:    return near_bits[1][3:0];
      4'd9:    return near_bits[2][3:0];
      default: return side_bits[1];
    endcase
  endfunction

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

  // Edge 0 of the z = 1 slice and edge 8 of the x = 1 column may come with
  // their reply from the cache.
  function automatic logic [1:0] known_of(input logic [3:0] edge_number, input logic [2:0] flags,
                                          input logic [1:0] value_known);
    case (edge_number)
      4'd0:    return {1'b0, value_known[0] & flags[2] & ~flags[1]};
      4'd8:    return {value_known[1] & flags[0] & ~flags[1], 1'b0};
      default: return 2'b00;
    endcase
  endfunction

  logic [2:0]       vertex_face;
  logic [2:0][1:0]  vertex_known;
  logic [2:0][12:0] vertex_data;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [3:0] edge_number;
      edge_number     = entry[4 + 12 * triangle + 4 * j +: 4];
      vertex_face[j]  = face_cube & face_edge(edge_number, on_face);
      vertex_known[j] = vertex_face[j] ? known_of(edge_number, on_face, slot_walked[head_slot].known) : 2'b00;
      vertex_data[j]  = vertex_face[j] ? 13'(seq_of(edge_number, far, near, side))
                                       : offset_of(edge_number, code, far, near);
    end
  end

  // Request numbers of the cube's face edges, read and asked, taken along
  // with every step.
  logic [15:0] cube_read;
  logic [15:0] cube_asked;

  always_comb begin
    cube_read  = '0;
    cube_asked = '0;
    for (int e = 0; e < 12; e++) begin
      if (face_cube && face_edge(4'(e), on_face) && crosses(code, e)) begin
        if (!shared_edge(4'(e), on_face)) begin
          cube_read[seq_of(4'(e), far, near, side)]  = 1'b1;
          cube_asked[seq_of(4'(e), far, near, side)] = 1'b1;
        end else if (known_of(4'(e), on_face, slot_walked[head_slot].known) == 2'b00) begin
          cube_read[seq_of(4'(e), far, near, side)] = 1'b1;
        end
      end
    end
  end

  // STAGE 1, offsets
  logic             s1_face_cube;
  logic             s1_first;
  logic             s1_last;
  logic [2:0]       s1_triangle;
  logic [2:0]       s1_count;
  logic [5:0]       s1_order;
  logic [2:0]       s1_vertex_face;
  logic [2:0][1:0]  s1_vertex_known;
  logic [2:0][12:0] s1_vertex_data;
  logic [31:0]      s1_global;
  logic [1:0][31:0] s1_known_value;
  logic [15:0]      s1_read;
  logic [15:0]      s1_asked;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_free) begin
      s1_valid <= s1_load;
    end
  end

  logic s1_clk;

  clock_gate s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_face_cube    <= face_cube;
    s1_first        <= (triangle == 3'd0);
    s1_last         <= last;
    s1_triangle     <= triangle;
    s1_count        <= count;
    s1_order        <= slot_walked[head_slot].order;
    s1_vertex_face  <= vertex_face;
    s1_vertex_known <= vertex_known;
    s1_vertex_data  <= vertex_data;
    s1_global       <= cube_global;
    s1_known_value  <= slot_walked[head_slot].value;
    s1_read         <= cube_read;
    s1_asked        <= cube_asked;
  end

  // REPLY TABLE
  // Each lane keeps its own copy of the replies by request number, loaded
  // from the port register, so that stage 2 selects from local registers
  // rather than from a table across the die.
  logic [15:0][31:0] reply_value;

  for (genvar n = 0; n < 16; n++) begin : reply_entries
    logic        entry_clk;
    logic [31:0] word;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (reply_valid && reply_seq == 4'(n)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= reply_data;
    end

    assign reply_value[n] = word;
  end

  // STAGE 2, global indices
  // A face vertex takes its reply from the table, or from the port register
  // in the cycle the reply arrives. One still outstanding keeps its request
  // number and is resolved among the parked triangles.
  logic        s2_face_cube;
  logic        s2_first;
  logic        s2_last;
  logic [2:0]  s2_triangle;
  logic [2:0]  s2_count;
  logic [5:0]  s2_order;
  logic [95:0] s2_data;
  logic [2:0]  s2_waits;
  logic [15:0] s2_read;
  logic [15:0] s2_asked;
  logic [3:0]  s2_base;
  logic        s2_accepted;

  assign s1_move = s1_valid & (~s2_valid | s2_move);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (~s2_valid | s2_move) begin
      s2_valid <= s1_move;
    end
  end

  // The vertex words also load alone while a held stage catches a reply,
  // since a reply is seen in the port register for one cycle only.
  logic       s2_clk;
  logic [2:0] s2_catch;
  logic [2:0] s2_vertex_clk;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      s2_catch[j] = s2_waits[j] & reply_valid & (reply_seq == s2_data[32*j +: 4]);
    end
  end

  clock_gate s2_gate (
    .clk         (clk),
    .enable      (s1_move),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_face_cube <= s1_face_cube;
    s2_first     <= s1_first;
    s2_last      <= s1_last;
    s2_triangle  <= s1_triangle;
    s2_count     <= s1_count;
    s2_order     <= s1_order;
    s2_read      <= s1_read;
    s2_asked     <= s1_asked;
  end

  for (genvar j = 0; j < 3; j++) begin : vertex_words
    logic [3:0]  seq;
    logic [31:0] word;
    logic        waits;

    assign seq = s1_vertex_data[j][3:0];

    clock_gate vertex_gate (
      .clk         (clk),
      .enable      (s1_move | s2_catch[j]),
      .test_enable (test_enable),
      .gated_clk   (s2_vertex_clk[j])
    );

    always_ff @(posedge s2_vertex_clk[j]) begin
      waits <= 1'b0;
      if (!s1_move) begin
        word <= reply_data;
      end else if (!s1_vertex_face[j]) begin
        word <= s1_global + {{19{s1_vertex_data[j][12]}}, s1_vertex_data[j]};
      end else if (s1_vertex_known[j][0]) begin
        word <= s1_known_value[0];
      end else if (s1_vertex_known[j][1]) begin
        word <= s1_known_value[1];
      end else if (reply_valid && reply_seq == seq) begin
        word <= reply_data;
      end else if (received[seq]) begin
        word <= reply_value[seq];
      end else begin
        word  <= 32'(seq);
        waits <= 1'b1;
      end
    end

    assign s2_data[32*j +: 32] = word;
    assign s2_waits[j]         = waits;
  end

  // PARKING
  // The first step of a face cube waits for its turn and its slots, and the
  // later steps fill the slots that follow.
  assign s2_accepted = s2_first ? park_grant : 1'b1;
  assign s2_move     = s2_valid & (s2_face_cube ? s2_accepted : tri_ready);

  always_ff @(posedge lane_clk) begin
    if (s2_valid && s2_face_cube && s2_first && park_grant) begin
      s2_base <= park_grant_base;
    end
  end

  // OUTPUTS
  assign tri_valid     = s2_valid & ~s2_face_cube;
  assign tri_data      = s2_data;
  assign park_valid    = s2_valid & s2_face_cube;
  assign park_first    = s2_first;
  assign park_last     = s2_last;
  assign park_order    = s2_order;
  assign park_count    = s2_count;
  assign park_triangle = s2_triangle;
  assign park_base     = s2_base;
  assign park_read     = s2_read;
  assign park_asked    = s2_asked;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      park_vertex[j] = {s2_waits[j], s2_data[32*j +: 32]};
    end
  end

  // CHECKS
  take_with_room : assert property (@(posedge clk) disable iff (!rst_n)
    !take || load != 2'(SLOTS));
  take_without_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(take && table_wr_valid));
  walk_before_landing : assert property (@(posedge clk) disable iff (!rst_n)
    !(walk_fill && landing && fill_slot == land_slot));
  landing_for_a_slot : assert property (@(posedge clk) disable iff (!rst_n)
    !landing || !slot_landed[land_slot]);

  for (genvar p = 0; p < 2; p++) begin : parity_check
    base_stable_while_used : assert property (@(posedge clk) disable iff (!rst_n)
      !lane_busy[p] || base_copy[p] == $past(base_copy[p]));
  end

endmodule
