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
  input  logic [1:0][31:0]      base_copy,       // block bases by parity
  input  logic [1:0][2:0][14:0] base_high_near,  // their upper bits minus one, plus one and plus two
  input  logic [1:0][3:0][11:0] head_far,       // low bits of the older owners' indices
  input  logic [1:0][2:0][6:0]  head_near,
  input  logic [1:0][8:0][3:0]  walk_seq,        // face edges 0, 1, 2, 4, 5, 6, 8, 9, 10, two cycles after take
  input  logic [1:0][1:0]       walk_known,      // edge 0 or edge 8 comes with its reply
  input  logic [1:0][1:0][31:0] walk_value,
  input  logic [1:0][5:0]       walk_order,
  output logic [1:0]            load,            // cubes held
  output logic [1:0]            lane_busy,       // parities of the cubes held

  // REPLY PORT
  input  logic                  rsp_valid,
  input  logic                  rsp_ready,       // the lookup unit's register
  input  logic [31:0]           rsp_data,
  input  logic [15:0]           renewed,         // request numbers asked again, their replies void
  input  logic [52:0]           reply_reference, // the lookup unit's reply registers, for the check only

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
                     | spare_valid | table_wr_valid | table_en;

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
  } taken_record;

  typedef struct packed {
    logic [1:0][3:0]  side;                    // edges 6 and 10
    logic [1:0]       known;
    logic [1:0][31:0] value;
    logic [5:0]       order;
    logic [15:0]      read;                    // request numbers read and asked by the cube
    logic [15:0]      asked;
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

  // The walk of a taken cube is done in the cycle after the take and
  // registered in the lookup unit. Its request numbers, cached replies and
  // order are written into the slot in the cycle after that, still before
  // the entry lands.
  logic [1:0]       walk_slot;
  logic             walk_second;
  logic [1:0]       fill_slot;
  logic             fill_second;
  logic [8:0][3:0]  fill_seq;
  logic [1:0]       fill_known;
  logic [1:0][31:0] fill_value;
  logic [5:0]       fill_order;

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
    if (walk_pending) begin
      fill_slot   <= walk_slot;
      fill_second <= walk_second;
    end
  end

  assign fill_seq   = walk_seq[fill_second];
  assign fill_known = walk_known[fill_second];
  assign fill_value = walk_value[fill_second];
  assign fill_order = walk_order[fill_second];

  // GLOBAL INDEX OF THE VOXEL'S FIRST EDGE
  // Found in the cycle after the take, from registers that hold the cube
  // just taken, and kept in its slot. The base of a parity never changes
  // while a lane holds a cube of it. A 17-bit add on the low bits selects
  // the upper base bits or their registered neighbours, and bits 31:13 plus
  // and minus one are kept as well, so that stage 2 adds an offset on the
  // low 13 bits only.
  logic                   taken_parity;
  logic [7:0]             taken_code;
  logic                   taken_face;
  logic [2:0]             taken_flags;     // x, y and z are 1
  logic [16:0]            taken_vertex;
  logic [3:0][11:0]       taken_far;
  logic [2:0][6:0]        taken_near;
  logic [3:0][11:0]       far_offset;
  logic [2:0][6:0]        near_offset;
  logic [SLOTS-1:0][3:0][7:0] slot_far_high;
  logic [SLOTS-1:0][2:0][2:0] slot_near_high;
  logic [31:0]            cube_global;
  logic [18:0]            cube_up;
  logic [18:0]            cube_down;
  logic [SLOTS-1:0][31:0] slot_global;
  logic [SLOTS-1:0][18:0] slot_up;
  logic [SLOTS-1:0][18:0] slot_down;

  always_ff @(posedge lane_clk) begin
    if (take) begin
      taken_parity <= head_parity[take_second];
      taken_code   <= head_code[take_second];
      taken_face   <= head_face[take_second];
      taken_flags  <= head_on_face[take_second];
      taken_vertex <= head_vertex[take_second];
      taken_far    <= head_far[take_second];
      taken_near   <= head_near[take_second];
    end
  end

  // The distance back from the voxel's own first index fits the field, so
  // the difference of the low bits is the index minus that first index.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      far_offset[k] = taken_far[k] - taken_vertex[11:0];
    end
    for (int k = 0; k < 3; k++) begin
      near_offset[k] = taken_near[k] - taken_vertex[6:0];
    end
  end

  always_comb begin
    logic [17:0] vertex_low;
    logic [14:0] high;
    logic [14:0] high_up;
    logic [14:0] high_down;
    logic [3:0]  middle;
    vertex_low  = {1'b0, base_copy[taken_parity][16:0]} + {1'b0, taken_vertex};
    high        = vertex_low[17] ? base_high_near[taken_parity][1] : base_copy[taken_parity][31:17];
    high_up     = vertex_low[17] ? base_high_near[taken_parity][2] : base_high_near[taken_parity][1];
    high_down   = vertex_low[17] ? base_copy[taken_parity][31:17] : base_high_near[taken_parity][0];
    middle      = vertex_low[16:13];
    cube_global = {high, vertex_low[16:0]};
    cube_up     = (middle == 4'hF) ? {high_up, 4'h0} : {high, middle + 4'd1};
    cube_down   = (middle == 4'h0) ? {high_down, 4'hF} : {high, middle - 4'd1};
  end

  for (genvar s = 0; s < SLOTS; s++) begin : slot_indices
    logic index_clk;

    clock_gate index_gate (
      .clk         (clk),
      .enable      (walk_pending && walk_slot == 2'(s)),
      .test_enable (test_enable),
      .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
      slot_global[s] <= cube_global;
      slot_up[s]     <= cube_up;
      slot_down[s]   <= cube_down;
      for (int k = 0; k < 4; k++) begin
        slot_far_high[s][k] <= far_offset[k][11:4];
      end
      for (int k = 0; k < 3; k++) begin
        slot_near_high[s][k] <= near_offset[k][6:4];
      end
    end
  end

  // REQUEST NUMBERS OF THE CUBE
  // The numbers that a face cube reads and asks for are found as its walk is
  // written, from the numbers as they will stand in the slot, so that the
  // head stage only selects them. The cube's own fields come from copies
  // made a cycle before, rather than from its slot.
  logic [7:0]       fill_code;
  logic             fill_face;
  logic [2:0]       fill_on_face;
  logic [3:0][3:0]  fill_far_low;
  logic [2:0][3:0]  fill_near_low;

  always_ff @(posedge lane_clk) begin
    if (walk_pending) begin
      fill_code    <= taken_code;
      fill_face    <= taken_face;
      fill_on_face <= taken_flags;
      for (int k = 0; k < 4; k++) begin
        fill_far_low[k] <= far_offset[k][3:0];
      end
      for (int k = 0; k < 3; k++) begin
        fill_near_low[k] <= near_offset[k][3:0];
      end
    end
  end

  logic [8:0]       fill_field;
  logic [15:0]      fill_read;
  logic [15:0]      fill_asked;

  always_comb begin
    logic [2:0]       flags;
    logic [7:0]       corners;
    logic [3:0][11:0] far_seq;
    logic [2:0][6:0]  near_seq;
    logic [1:0][3:0]  side_seq;
    flags      = fill_on_face;
    corners    = fill_code;
    fill_field = {flags[0], flags[1], flags[0] | flags[1], flags[0], flags[2], flags[0] | flags[2], flags[1],
                  flags[2], flags[1] | flags[2]} & {9{fill_face}};
    far_seq[0]  = {8'd0, fill_field[0] ? fill_seq[0] : fill_far_low[0]};
    far_seq[1]  = {8'd0, fill_field[1] ? fill_seq[1] : fill_far_low[1]};
    far_seq[2]  = {8'd0, fill_field[3] ? fill_seq[3] : fill_far_low[2]};
    far_seq[3]  = {8'd0, fill_field[4] ? fill_seq[4] : fill_far_low[3]};
    near_seq[0] = {3'd0, fill_field[2] ? fill_seq[2] : fill_near_low[0]};
    near_seq[1] = {3'd0, fill_field[6] ? fill_seq[6] : fill_near_low[1]};
    near_seq[2] = {3'd0, fill_field[7] ? fill_seq[7] : fill_near_low[2]};
    side_seq    = {fill_seq[8], fill_seq[5]};
    fill_read  = '0;
    fill_asked = '0;
    for (int e = 0; e < 12; e++) begin
      if (fill_face && face_edge(4'(e), flags) && crosses(corners, e)) begin
        if (!shared_edge(4'(e), flags)) begin
          fill_read[seq_of(4'(e), far_seq, near_seq, side_seq)]  = 1'b1;
          fill_asked[seq_of(4'(e), far_seq, near_seq, side_seq)] = 1'b1;
        end else if (known_of(4'(e), flags, fill_known) == 2'b00) begin
          fill_read[seq_of(4'(e), far_seq, near_seq, side_seq)] = 1'b1;
        end
      end
    end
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
    end

    always_ff @(posedge walk_clk[s]) begin
      walked.side  <= {fill_seq[8], fill_seq[5]};
      walked.known <= fill_known;
      walked.value <= fill_value;
      walked.order <= fill_order;
      walked.read  <= fill_read;
      walked.asked <= fill_asked;
    end

    always_ff @(posedge land_clk[s]) begin
      entry_word <= table_rdata;
    end

    assign slot_taken[s]  = taken;
    assign slot_walked[s] = walked;
    assign slot_entry[s]  = entry_word;
  end

  always_ff @(posedge lane_clk) begin
    if (walk_pending) begin
      for (int k = 0; k < 4; k++) begin
        slot_far_low[walk_slot][k] <= far_offset[k][3:0];
      end
      for (int k = 0; k < 3; k++) begin
        slot_near_low[walk_slot][k] <= near_offset[k][3:0];
      end
    end
    if (walk_fill) begin
      if (fill_field[0]) slot_far_low[fill_slot][0]  <= fill_seq[0];
      if (fill_field[1]) slot_far_low[fill_slot][1]  <= fill_seq[1];
      if (fill_field[2]) slot_near_low[fill_slot][0] <= fill_seq[2];
      if (fill_field[3]) slot_far_low[fill_slot][2]  <= fill_seq[3];
      if (fill_field[4]) slot_far_low[fill_slot][3]  <= fill_seq[4];
      if (fill_field[6]) slot_near_low[fill_slot][1] <= fill_seq[6];
      if (fill_field[7]) slot_near_low[fill_slot][2] <= fill_seq[7];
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
      far[k] = {slot_far_high[head_slot][k], slot_far_low[head_slot][k]};
    end
    for (int k = 0; k < 3; k++) begin
      near[k] = {slot_near_high[head_slot][k], slot_near_low[head_slot][k]};
    end
  end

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
  logic [18:0]      s1_global_up;     // bits 31:13 plus one
  logic [18:0]      s1_global_down;   // bits 31:13 minus one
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
    s1_global       <= slot_global[head_slot];
    s1_global_up    <= slot_up[head_slot];
    s1_global_down  <= slot_down[head_slot];
    s1_known_value  <= slot_walked[head_slot].value;
    s1_read         <= slot_walked[head_slot].read;
    s1_asked        <= slot_walked[head_slot].asked;
  end

  // REPLY REGISTERS
  // The lane keeps its own copy of the lookup unit's reply registers, loaded
  // from the same port pins and ready register and reset with them, so the
  // copy holds the same values in every cycle. The wire across the middle
  // strip then ends at these registers, and the vertex words see only the
  // lane's own logic behind them.
  logic        reply_seen;
  logic        ready_shown;
  logic [31:0] reply_word;
  logic [3:0]  reply_seq;
  logic [15:0] received;
  logic        reply_valid;
  logic [31:0] reply_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_seen  <= 1'b0;
      ready_shown <= 1'b0;
      reply_seq   <= '0;
      received    <= '1;
    end else begin
      reply_seen  <= rsp_valid;
      ready_shown <= rsp_ready;
      reply_seq   <= reply_seq + 4'(reply_valid);
      for (int s = 0; s < 16; s++) begin
        if (renewed[s]) begin
          received[s] <= 1'b0;
        end else if (reply_valid && reply_seq == 4'(s)) begin
          received[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    reply_word <= rsp_data;
  end

  assign reply_valid = reply_seen & ready_shown;
  assign reply_data  = reply_word;

  // REPLY TABLE
  // Each lane keeps its own copy of the replies by request number, so that
  // stage 2 selects from local registers rather than from a table across
  // the die.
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
  // number and is resolved among the parked triangles. A local vertex adds
  // its offset to the low bits, as two halves with the upper one ready for
  // either carry, and picks the upper bits, their increment or their
  // decrement by the carry and the sign.
  logic [2:0][31:0] fresh_word;
  logic [2:0]       fresh_waits;
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [7:0]  lower;
      logic [6:0]  upper;
      logic [6:0]  upper_next;
      logic [13:0] low;
      logic [3:0]  seq;
      logic [18:0] high;
      lower      = {1'b0, s1_global[6:0]} + {1'b0, s1_vertex_data[j][6:0]};
      upper      = {1'b0, s1_global[12:7]} + {1'b0, s1_vertex_data[j][12:7]};
      upper_next = {1'b0, s1_global[12:7]} + {1'b0, s1_vertex_data[j][12:7]} + 7'd1;
      low        = {lower[7] ? upper_next : upper, lower[6:0]};
      seq  = s1_vertex_data[j][3:0];
      case ({s1_vertex_data[j][12], low[13]})
        2'b01:   high = s1_global_up;
        2'b10:   high = s1_global_down;
        default: high = s1_global[31:13];
      endcase
      fresh_waits[j] = 1'b0;
      if (!s1_vertex_face[j]) begin
        fresh_word[j] = {high, low[12:0]};
      end else if (s1_vertex_known[j][0]) begin
        fresh_word[j] = s1_known_value[0];
      end else if (s1_vertex_known[j][1]) begin
        fresh_word[j] = s1_known_value[1];
      end else if (reply_valid && reply_seq == seq) begin
        fresh_word[j] = reply_data;
      end else if (received[seq]) begin
        fresh_word[j] = reply_value[seq];
      end else begin
        fresh_word[j]  = 32'(seq);
        fresh_waits[j] = 1'b1;
      end
    end
  end

  // Stage 2 has a spare register behind it, so that stage 1 moves on the
  // spare's state alone and never waits for the grant or the port's ready
  // in the same cycle. The spare loads whenever stage 1 moves and counts
  // only if stage 2 stays. Both catch the replies of their waiting vertices.
  typedef struct packed {
    logic        face_cube;
    logic        first;
    logic        last;
    logic [2:0]  triangle;
    logic [2:0]  count;
    logic [5:0]  order;
    logic [15:0] read;
    logic [15:0] asked;
  } step_record;

  step_record  s1_step;
  step_record  s2_step;
  step_record  spare_step;
  logic        spare_valid;
  logic [3:0]  s2_base;
  logic        s2_accepted;
  logic        s2_load;       // stage 2 takes the spare or stage 1
  logic [2:0]  s2_waits;
  logic [95:0] s2_data;

  assign s1_step = '{face_cube: s1_face_cube, first: s1_first, last: s1_last, triangle: s1_triangle,
                     count: s1_count, order: s1_order, read: s1_read, asked: s1_asked};
  assign s1_move = s1_valid & ~spare_valid;
  assign s2_load = (~s2_valid | s2_move) & (spare_valid | s1_move);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (~s2_valid | s2_move) begin
        s2_valid <= spare_valid | s1_move;
      end
      spare_valid <= s2_valid & ~s2_move & (spare_valid | s1_move);
    end
  end

  logic s2_clk;
  logic spare_clk;

  clock_gate s2_gate (
    .clk         (clk),
    .enable      (s2_load),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  clock_gate spare_gate (
    .clk         (clk),
    .enable      (s1_move),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_step <= spare_valid ? spare_step : s1_step;
  end

  always_ff @(posedge spare_clk) begin
    spare_step <= s1_step;
  end

  for (genvar j = 0; j < 3; j++) begin : vertex_words
    logic        word_clk;
    logic [31:0] word;
    logic        waits;
    logic        catch;
    logic        spare_word_clk;
    logic [31:0] spare_word;
    logic        spare_waits;
    logic        spare_catch;

    assign catch       = waits & reply_valid & (reply_seq == word[3:0]);
    assign spare_catch = spare_waits & reply_valid & (reply_seq == spare_word[3:0]);

    clock_gate vertex_gate (
      .clk         (clk),
      .enable      (s2_load | catch),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    clock_gate spare_vertex_gate (
      .clk         (clk),
      .enable      (s1_move | spare_catch),
      .test_enable (test_enable),
      .gated_clk   (spare_word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!s2_load) begin
        word  <= reply_data;
        waits <= 1'b0;
      end else if (!spare_valid) begin
        word  <= fresh_word[j];
        waits <= fresh_waits[j];
      end else if (spare_catch) begin
        word  <= reply_data;
        waits <= 1'b0;
      end else begin
        word  <= spare_word;
        waits <= spare_waits;
      end
    end

    always_ff @(posedge spare_word_clk) begin
      if (!s1_move) begin
        spare_word  <= reply_data;
        spare_waits <= 1'b0;
      end else begin
        spare_word  <= fresh_word[j];
        spare_waits <= fresh_waits[j];
      end
    end

    assign s2_data[32*j +: 32] = word;
    assign s2_waits[j]         = waits;
  end

  // PARKING
  // The first step of a face cube waits for its turn and its slots, and the
  // later steps fill the slots that follow.
  assign s2_accepted = s2_step.first ? park_grant : 1'b1;
  assign s2_move     = s2_valid & (s2_step.face_cube ? s2_accepted : tri_ready);

  always_ff @(posedge lane_clk) begin
    if (s2_valid && s2_step.face_cube && s2_step.first && park_grant) begin
      s2_base <= park_grant_base;
    end
  end

  // OUTPUTS
  assign tri_valid     = s2_valid & ~s2_step.face_cube;
  assign tri_data      = s2_data;
  assign park_valid    = s2_valid & s2_step.face_cube;
  assign park_first    = s2_step.first;
  assign park_last     = s2_step.last;
  assign park_order    = s2_step.order;
  assign park_count    = s2_step.count;
  assign park_triangle = s2_step.triangle;
  assign park_base     = s2_base;
  assign park_read     = s2_step.read;
  assign park_asked    = s2_step.asked;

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
  spare_behind_stage : assert property (@(posedge clk) disable iff (!rst_n)
    !spare_valid || s2_valid);
  reply_copy_equal : assert property (@(posedge clk) disable iff (!rst_n)
    {received, reply_valid, reply_seq} == reply_reference[52:32]
    && (!reply_valid || reply_data == reply_reference[31:0]));

  for (genvar p = 0; p < 2; p++) begin : parity_check
    base_stable_while_used : assert property (@(posedge clk) disable iff (!rst_n)
      !lane_busy[p] || base_copy[p] == $past(base_copy[p]));
  end

endmodule
