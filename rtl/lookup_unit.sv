// Face-edge lookups, reply cache and the waiting cubes.
module lookup_unit (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic [1:0][27:0]      block_tag,         // by parity

  // LOOKUP PORT
  output logic                  lookup_req_valid,
  input  logic                  lookup_req_ready,
  output logic [47:0]           lookup_req_data,
  input  logic                  lookup_rsp_valid,
  output logic                  lookup_rsp_ready,
  input  logic [31:0]           lookup_rsp_data,

  // WALK OF THE HEAD CUBES, IN CUBE ORDER, IN THE CYCLE AFTER THEY LEAVE THE QUEUE
  input  logic [1:0]            head_taken,
  input  logic [1:0][7:0]       head_code,
  input  logic [1:0]            head_face,
  input  logic [1:0][3:0]       head_fresh,        // count of the new face edges
  input  logic [1:0]            head_parity,
  input  logic [1:0][5:0]       head_x,
  input  logic [1:0][5:0]       head_y,
  input  logic [1:0][5:0]       head_z,
  output logic [4:0]            seq_budget,
  output logic                  request_freed,     // a cube left the request queue
  output logic [1:0][8:0][3:0]  walk_seq,          // face edges 0, 1, 2, 4, 5, 6, 8, 9, 10, by head taken two cycles ago
  output logic [1:0][1:0]       walk_known,        // edge 0 or edge 8 comes with its reply
  output logic [1:0][1:0][31:0] walk_value,
  output logic [1:0][5:0]       walk_order,        // face cubes numbered in cube order

  // REPLIES FOR THE EMIT LANES, WHICH COPY THE REST
  output logic [15:0]           renewed,           // request numbers asked again, their replies void
  output logic [15:0]           received,          // request numbers with their reply
  output logic                  reply_valid,
  output logic [3:0]            reply_seq,
  output logic [31:0]           reply_data,

  // PARKING FROM THE EMIT LANES
  input  logic [3:0]            park_valid,
  input  logic [3:0]            park_first,
  input  logic [3:0]            park_last,
  input  logic [3:0][5:0]       park_order,
  input  logic [3:0][2:0]       park_count,
  input  logic [3:0][2:0]       park_triangle,
  input  logic [3:0][3:0]       park_base,
  input  logic [3:0][2:0][32:0] park_vertex,
  input  logic [3:0][15:0]      park_read,         // request numbers the cube read, released at its last step
  input  logic [3:0][15:0]      park_asked,        // request numbers the cube asked for
  output logic [3:0]            park_grant,
  output logic [3:0][3:0]       park_grant_base,

  // PARKED TRIANGLES TO THE TRIANGLE PORT
  output logic                  wait_valid,
  output logic [3:0]            wait_keep,
  output logic [1:0]            wait_rotate,
  output logic [383:0]          wait_data,
  input  logic                  wait_ready,

  // PARITY IN USE
  input  logic [1:0]            queue_busy,        // compactor and emit lanes
  output logic [1:0]            parity_busy,

  output logic [31:0]           lookups_sent
);

  localparam int REQUEST_DEPTH = 4;   // cubes with face edges still to ask for

  // REQUEST NUMBERS
  // Request numbers follow the requests, so the n-th reply answers number
  // n mod 16. A number is free again once its reply is in and nothing reads
  // it any more: no cube walked while it was outstanding that has not yet
  // parked its last triangle, and no register of the cache below.
  logic [15:0]       asker_ready;      // the asking cube has parked its last triangle
  logic [15:0][1:0]  readers;
  logic [3:0]        next_seq;
  logic [5:0]        next_order;

  // REPLY CACHE
  // Edge 0 in the z = 1 slice is edge 1 of the cube one row back, edge 4 is
  // edge 5 of the cube before, and edge 8 is edge 9 of the cube before in the
  // y = 1 row or edge 10 of the cube one row back in the x = 1 column. The
  // row entries and the column register hold the request number until the
  // reply arrives and then the reply, since their reader comes a whole row
  // of cubes later. The other two keep the request number for the next cube.
  logic [31:0]       row_pending;
  logic [31:0][31:0] row_value;        // by x - 1, edge 1 of the z = 1 slice
  logic              column_pending;
  logic [31:0]       column_value;     // edge 10 of the x = 1 column
  logic [1:0]        last_held;        // edge 5, edge 9
  logic [1:0][3:0]   last_seq;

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

  // WALK REGISTERS
  logic [1:0]       walk_valid;
  logic [1:0][7:0]  walk_code;
  logic [1:0]       walk_face;
  logic [1:0][3:0]  walk_fresh;
  logic [1:0]       walk_parity;
  logic [1:0][5:0]  walk_x;
  logic [1:0][5:0]  walk_y;
  logic [1:0][5:0]  walk_cube_z;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid <= '0;
    end else begin
      walk_valid <= head_taken;
    end
  end

  always_ff @(posedge clk) begin
    walk_code   <= head_code;
    walk_face   <= head_face;
    walk_fresh  <= head_fresh;
    walk_parity <= head_parity;
    walk_x      <= head_x;
    walk_y      <= head_y;
    walk_cube_z <= head_z;
  end

  // WALK
  // The second head sees the cache as the first leaves it.
  logic [1:0][11:0]      asked;        // face edges this cube asks for
  logic [1:0][11:0]      shared;       // face edges found in the cache
  logic [1:0][4:0]       asked_count;
  logic [1:0][3:0]       cached;       // edges 1, 5, 9 and 10 kept for a later cube
  logic [1:0][11:0][3:0] edge_seq;
  logic [1:0][1:0]       cache_read;   // edge 0 or 8 waits on a row or column reply
  logic [1:0][1:0]       held_read;    // edge 4 or 8 read from a held number
  logic [1:0][8:0][3:0]  found_seq;
  logic [1:0][1:0]       found_known;
  logic [1:0][1:0][31:0] found_value;
  logic [1:0][5:0]       found_order;
  logic [1:0][3:0]       asked_before; // last number asked before the head

  always_comb begin
    logic [3:0]        next;
    logic [31:0]       row_view_pending;
    logic [31:0][31:0] row_view;
    logic              column_view_pending;
    logic [31:0]       column_view;
    logic [1:0][3:0]   seq_view;
    row_view_pending    = row_pending;
    row_view            = row_value;
    column_view_pending = column_pending;
    column_view         = column_value;
    seq_view            = last_seq;
    next                = next_seq;
    for (int h = 0; h < 2; h++) begin
      logic        x1;
      logic        y1;
      logic        z1;
      logic [11:0] on_face;
      logic [11:0] crossing;
      logic [11:0] face_edges;
      logic [11:0] geometry;
      logic [4:0]  row;
      x1 = (walk_x[h] == 6'd1);
      y1 = (walk_y[h] == 6'd1);
      z1 = (walk_cube_z[h] == 6'd1);
      on_face     = '0;
      on_face[0]  = y1 | z1;
      on_face[1]  = z1;
      on_face[2]  = y1;
      on_face[4]  = x1 | z1;
      on_face[5]  = z1;
      on_face[6]  = x1;
      on_face[8]  = x1 | y1;
      on_face[9]  = y1;
      on_face[10] = x1;
      for (int e = 0; e < 12; e++) begin
        crossing[e] = crosses(walk_code[h], e);
      end
      geometry    = '0;
      geometry[0] = z1 & ~y1;
      geometry[4] = z1 & ~x1;
      geometry[8] = x1 ^ y1;
      face_edges  = on_face & crossing & {12{walk_face[h]}};
      asked[h]    = face_edges & ~geometry;
      shared[h]   = face_edges & geometry;
      row         = 5'(walk_x[h] - 6'd1);

      // Each edge counts the asked edges below it on its own, rather than
      // along a chain, because the number feeds the second head's walk.
      for (int e = 0; e < 12; e++) begin
        edge_seq[h][e] = next + 4'($countones(asked[h] & ((12'd1 << e) - 12'd1)));
      end
      asked_count[h]  = 5'($countones(asked[h]));
      asked_before[h] = next - 4'd1;

      found_known[h][0] = ~row_view_pending[row];
      found_value[h][0] = row_view[row];
      found_known[h][1] = ~column_view_pending;
      found_value[h][1] = column_view;
      cache_read[h][0] = shared[h][0] & row_view_pending[row];
      cache_read[h][1] = shared[h][8] & x1 & column_view_pending;
      held_read[h][0] = shared[h][4];
      held_read[h][1] = shared[h][8] & y1;
      if (shared[h][0]) edge_seq[h][0] = row_view[row][3:0];
      if (shared[h][4]) edge_seq[h][4] = seq_view[0];
      if (shared[h][8]) edge_seq[h][8] = y1 ? seq_view[1] : column_view[3:0];

      // Only an edge that a later cube of this block will reach is cached.
      cached[h][0] = asked[h][1] & (walk_y[h] != 6'd32);
      cached[h][1] = asked[h][5] & (walk_x[h] != 6'd32);
      cached[h][2] = asked[h][9] & (walk_x[h] != 6'd32);
      cached[h][3] = asked[h][10] & (walk_y[h] != 6'd32);
      if (cached[h][0]) begin
        row_view_pending[row] = 1'b1;
        row_view[row]         = 32'(edge_seq[h][1]);
      end
      if (cached[h][1]) seq_view[0] = edge_seq[h][5];
      if (cached[h][2]) seq_view[1] = edge_seq[h][9];
      if (cached[h][3]) begin
        column_view_pending = 1'b1;
        column_view         = 32'(edge_seq[h][10]);
      end
      next = next + (walk_face[h] ? walk_fresh[h] : 4'd0);

      found_seq[h] = {edge_seq[h][10], edge_seq[h][9], edge_seq[h][8], edge_seq[h][6], edge_seq[h][5],
                     edge_seq[h][4], edge_seq[h][2], edge_seq[h][1], edge_seq[h][0]};
    end
    found_order[0] = next_order;
    found_order[1] = next_order + 6'(walk_valid[0] & walk_face[0]);
  end

  // The walk's results reach the emit lanes from registers, a cycle before
  // the lanes write them into their slots.
  for (genvar h = 0; h < 2; h++) begin : walk_results
    logic result_clk;

    clock_gate result_gate (
      .clk         (clk),
      .enable      (walk_valid[h]),
      .test_enable (test_enable),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      walk_seq[h]   <= found_seq[h];
      walk_known[h] <= found_known[h];
      walk_value[h] <= found_value[h];
      walk_order[h] <= found_order[h];
    end
  end

  // WALK COMMIT
  logic [1:0] walked;
  logic [4:0] seqs_taken;

  assign walked     = walk_valid & walk_face;

  // The compactor's count of new face edges comes registered with the head,
  // so the numbering and the budget do not wait on the walk's own count.
  assign seqs_taken = (walked[0] ? 5'(walk_fresh[0]) : 5'd0) + (walked[1] ? 5'(walk_fresh[1]) : 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_seq   <= '0;
      next_order <= '0;
      last_held  <= '0;
    end else begin
      next_seq   <= next_seq + 4'(seqs_taken);
      next_order <= next_order + 6'(walked[0]) + 6'(walked[1]);
      if (walked[1]) begin
        last_held <= cached[1][2:1];
      end else if (walked[0]) begin
        last_held <= cached[0][2:1];
      end
    end
  end

  // HELD NUMBERS AFTER EACH HEAD
  // Within a block the cube that reads a held number is always the next face
  // cube walked, so a face cube that does not read it releases it. That
  // covers the end of a row or slice and a block cut short by a header, after
  // which the next block's cubes may stand in the same slice and row.
  logic [1:0][1:0] held_before;
  logic [1:0][1:0] released;        // held numbers that the cube does not read

  always_comb begin
    logic [1:0] held;
    held = last_held;
    for (int h = 0; h < 2; h++) begin
      held_before[h] = held;
      released[h]    = '0;
      if (walked[h]) begin
        released[h] = held & ~held_read[h];
        held        = cached[h][2:1];
      end
    end
  end

  // CACHE UPDATE
  // A reply resolves every row entry that waits for it, and a walked cube
  // enters the edges that it asked for and a later cube will share.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending    <= '0;
      column_pending <= 1'b0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (row_pending[i] && reply_valid && row_value[i][3:0] == reply_seq) begin
          row_pending[i] <= 1'b0;
        end
      end
      if (column_pending && reply_valid && column_value[3:0] == reply_seq) begin
        column_pending <= 1'b0;
      end
      for (int h = 0; h < 2; h++) begin
        if (walked[h] && cached[h][0]) begin
          row_pending[5'(walk_x[h] - 6'd1)] <= 1'b1;
        end
        if (walked[h] && cached[h][3]) begin
          column_pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (walked[h]) begin
        if (cached[h][1]) last_seq[0] <= edge_seq[h][5];
        if (cached[h][2]) last_seq[1] <= edge_seq[h][9];
      end
    end
  end

  // The row entries and the column register load through clock gates of
  // their own, so that they hold without feedback multiplexers. The second
  // head's number wins, as it comes later in cube order.
  logic [31:0][1:0] row_entered;
  logic [1:0]       column_entered;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      for (int h = 0; h < 2; h++) begin
        row_entered[i][h] = walked[h] & cached[h][0] & (5'(walk_x[h] - 6'd1) == 5'(i));
      end
    end
    for (int h = 0; h < 2; h++) begin
      column_entered[h] = walked[h] & cached[h][3];
    end
  end

  for (genvar i = 0; i < 32; i++) begin : row_entries
    logic        catch;
    logic        entry_clk;
    logic [31:0] word;

    assign catch = row_pending[i] & reply_valid & (row_value[i][3:0] == reply_seq);

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (catch | (row_entered[i] != '0)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (row_entered[i][1]) begin
        word <= 32'(edge_seq[1][1]);
      end else if (row_entered[i][0]) begin
        word <= 32'(edge_seq[0][1]);
      end else begin
        word <= reply_data;
      end
    end

    assign row_value[i] = word;
  end

  logic column_catch;
  logic column_clk;

  assign column_catch = column_pending & reply_valid & (column_value[3:0] == reply_seq);

  clock_gate column_gate (
    .clk         (clk),
    .enable      (column_catch | (column_entered != '0)),
    .test_enable (test_enable),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (column_entered[1]) begin
      column_value <= 32'(edge_seq[1][10]);
    end else if (column_entered[0]) begin
      column_value <= 32'(edge_seq[0][10]);
    end else begin
      column_value <= reply_data;
    end
  end

  // REQUEST QUEUE
  // Cubes with new face edges wait here in cube order, and the port sends
  // their edges one a cycle in ascending edge number.
  logic [REQUEST_DEPTH-1:0][17:0] request_position;   // z, y, x
  logic [REQUEST_DEPTH-1:0]       request_parity;
  logic [REQUEST_DEPTH-1:0][11:0] request_edges;
  logic [REQUEST_DEPTH-1:0][3:0]  request_left;       // edges still to be sent
  logic [2:0]                     request_used;
  logic                           request_pop;
  logic                           request_load;
  logic [3:0]                     request_edge;
  logic [1:0]                     pushes;
  logic [1:0]                     asking;

  logic                           skid_valid;

  assign asking       = {asked[1] != '0, asked[0] != '0};
  assign pushes       = 2'(walked[0] & asking[0]) + 2'(walked[1] & asking[1]);
  assign request_load = (request_used != '0) & ~skid_valid;

  // Lowest edge of the head cube, found by a prefix OR. The cube leaves
  // with its last edge, which its count of edges left tells.
  logic [11:0] edges_below;     // a lower edge is still to be sent
  logic [11:0] lowest_edge;

  always_comb begin
    edges_below[0] = 1'b0;
    for (int e = 1; e < 12; e++) begin
      edges_below[e] = edges_below[e-1] | request_edges[0][e-1];
    end
    lowest_edge  = request_edges[0] & ~edges_below;
    request_edge = '0;
    for (int e = 0; e < 12; e++) begin
      request_edge = request_edge | (lowest_edge[e] ? 4'(e) : 4'd0);
    end
  end

  assign request_pop = request_load & (request_left[0] == 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_used  <= '0;
      request_freed <= 1'b0;
    end else begin
      request_used  <= request_used + 3'(pushes) - 3'(request_pop);
      request_freed <= request_pop;
    end
  end

  always_ff @(posedge clk) begin
    logic [REQUEST_DEPTH-1:0][17:0] position;
    logic [REQUEST_DEPTH-1:0]       parity;
    logic [REQUEST_DEPTH-1:0][11:0] edges;
    logic [REQUEST_DEPTH-1:0][3:0]  left;
    logic [2:0]                     tail;
    position = request_position;
    parity   = request_parity;
    edges    = request_edges;
    left     = request_left;
    tail     = request_used;
    if (request_load) begin
      edges[0] = edges[0] & edges_below;
      left[0]  = left[0] - 4'd1;
    end
    if (request_pop) begin
      for (int i = 0; i < REQUEST_DEPTH - 1; i++) begin
        position[i] = position[i+1];
        parity[i]   = parity[i+1];
        edges[i]    = edges[i+1];
        left[i]     = left[i+1];
      end
      tail = tail - 3'd1;
    end
    for (int h = 0; h < 2; h++) begin
      if (walked[h] && asking[h]) begin
        position[tail[1:0]] = {walk_cube_z[h], walk_y[h], walk_x[h]};
        parity[tail[1:0]]   = walk_parity[h];
        edges[tail[1:0]]    = asked[h];
        left[tail[1:0]]     = 4'(walk_fresh[h]);
        tail = tail + 3'd1;
      end
    end
    request_position <= position;
    request_parity   <= parity;
    request_edges    <= edges;
    request_left     <= left;
  end

  // REQUEST PORT
  // Owner of the edge: x-edges at (x, y-1+dy, z-1+dz), y-edges at
  // (x-1+dx, y, z-1+dz), z-edges at (x-1+dx, y-1+dy, z).
  logic [47:0] request_data;

  always_comb begin
    logic [5:0] x;
    logic [5:0] y;
    logic [5:0] z;
    logic [5:0] owner_x;
    logic [5:0] owner_y;
    logic [5:0] owner_z;
    {z, y, x} = request_position[0];
    owner_x = x;
    owner_y = y;
    owner_z = z;
    case (request_edge[3:2])
      2'd0: begin
        owner_y = y - {5'd0, ~request_edge[0]};
        owner_z = z - {5'd0, ~request_edge[1]};
      end
      2'd1: begin
        owner_x = x - {5'd0, ~request_edge[0]};
        owner_z = z - {5'd0, ~request_edge[1]};
      end
      default: begin
        owner_x = x - {5'd0, ~request_edge[0]};
        owner_y = y - {5'd0, ~request_edge[1]};
      end
    endcase
    request_data = {block_tag[request_parity[0]], request_edge[3:2], owner_z, owner_y, owner_x};
  end

  // lookup_req_ready reaches only the port register, the skid register and
  // the counter's input register. A request loaded while the port stalls
  // waits in the skid register, and the queue holds until it is empty.
  logic        request_counted;  // the port's transfer, counted a cycle later
  logic [4:0]  unanswered;       // requests counted and not yet answered
  logic [47:0] skid_data;
  logic        port_free;

  assign port_free = ~lookup_req_valid | lookup_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_req_valid <= 1'b0;
      skid_valid       <= 1'b0;
      request_counted  <= 1'b0;
      lookups_sent     <= '0;
    end else begin
      if (port_free) begin
        lookup_req_valid <= skid_valid | request_load;
        skid_valid       <= 1'b0;
      end else if (request_load) begin
        skid_valid <= 1'b1;
      end
      request_counted <= lookup_req_valid & lookup_req_ready;
      lookups_sent    <= lookups_sent + 32'(request_counted);
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      lookup_req_data <= skid_valid ? skid_data : request_data;
    end
    if (!port_free && request_load) begin
      skid_data <= request_data;
    end
  end

  // REPLY PORT
  // The port's valid and data go straight into registers, and a copy of the
  // ready register marks the cycles in which a transfer could happen. The
  // reply number counts the replies that have passed the port register.
  // Each emit lane keeps its own copy of these registers, loaded from the
  // same pins, so that no reply path crosses the middle strip after them.
  logic        reply_seen;
  logic        ready_shown;     // lookup_rsp_ready, as the port saw it
  logic [31:0] reply_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_seen  <= 1'b0;
      ready_shown <= 1'b0;
      reply_seq   <= '0;
      unanswered  <= '0;
    end else begin
      reply_seen  <= lookup_rsp_valid;
      ready_shown <= lookup_rsp_ready;
      reply_seq   <= reply_seq + 4'(reply_valid);
      unanswered  <= unanswered + 5'(request_counted) - 5'(reply_valid);
    end
  end

  always_ff @(posedge clk) begin
    reply_word <= lookup_rsp_data;
  end

  assign reply_valid = reply_seen & ready_shown;
  assign reply_data  = reply_word;

  // NUMBER STATE
  // A walked cube holds one count on every outstanding number it reads, and
  // a register holds one for its reader. Readers take the register's count
  // over, and a cube gives its counts back with its last parked triangle.
  // The walk's part lands a cycle late, for timing, so the budget below
  // treats the numbers it touches as taken in the meantime.
  logic [1:0]             late_walked;
  logic [1:0][11:0]       late_asked;
  logic [1:0][11:0][3:0]  late_seq;
  logic [1:0][1:0]        late_cache_read;
  logic [1:0][2:1]        late_cached;
  logic [1:0][1:0]        late_released;
  logic [1:0][3:0]        late_last_seq;
  logic [1:0][3:0]        late_asked_before;
  logic [1:0][1:0][3:0]   released_seq;     // the held numbers as each head found them

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_walked <= '0;
    end else begin
      late_walked <= walked;
    end
  end

  always_ff @(posedge clk) begin
    late_asked        <= asked;
    late_seq          <= edge_seq;
    late_cache_read   <= cache_read;
    late_released     <= released;
    late_last_seq     <= last_seq;
    late_asked_before <= asked_before;
    for (int h = 0; h < 2; h++) begin
      late_cached[h] <= cached[h][2:1];
    end
  end

  logic [15:0]      fresh_now;
  logic [15:0]      late_touched;   // numbers that the late walk asks for or reads
  logic [15:0]      asker_filled;
  logic [15:0][7:0] gain_bits;      // one bit per source, counted as a tree
  logic [15:0][7:0] drop_bits;
  logic [15:0][2:0] gained;
  logic [15:0][2:0] dropped;
  logic [3:0]       lane_done;      // the lane parks the cube's last triangle

  always_comb begin
    released_seq[0] = late_last_seq;
    released_seq[1] = late_last_seq;
    if (late_walked[0] && late_cached[0][1]) released_seq[1][0] = late_seq[0][5];
    if (late_walked[0] && late_cached[0][2]) released_seq[1][1] = late_seq[0][9];
  end

  always_comb begin
    fresh_now = '0;
    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < 12; e++) begin
        if (late_walked[h] && late_asked[h][e]) begin
          fresh_now[late_seq[h][e]] = 1'b1;
        end
      end
    end

    asker_filled = '0;
    for (int l = 0; l < 4; l++) begin
      lane_done[l] = park_valid[l] & park_last[l] & (~park_first[l] | park_grant[l]);
      if (lane_done[l]) begin
        asker_filled = asker_filled | park_asked[l];
      end
    end

    for (int n = 0; n < 16; n++) begin
      for (int h = 0; h < 2; h++) begin
        gain_bits[n][4*h]     = late_walked[h] & late_cache_read[h][0] & (late_seq[h][0] == 4'(n));
        gain_bits[n][4*h + 1] = late_walked[h] & late_cache_read[h][1] & (late_seq[h][8] == 4'(n));
        gain_bits[n][4*h + 2] = late_walked[h] & late_cached[h][1] & (late_seq[h][5] == 4'(n));
        gain_bits[n][4*h + 3] = late_walked[h] & late_cached[h][2] & (late_seq[h][9] == 4'(n));
        for (int k = 0; k < 2; k++) begin
          drop_bits[n][2*h + k] = late_walked[h] & late_released[h][k] & (released_seq[h][k] == 4'(n));
        end
      end
      for (int l = 0; l < 4; l++) begin
        drop_bits[n][4 + l] = lane_done[l] & park_read[l][n];
      end
      gained[n]       = 3'($countones(gain_bits[n]));
      dropped[n]      = 3'($countones(drop_bits[n]));
      late_touched[n] = fresh_now[n] | (gain_bits[n] != '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received    <= '1;
      readers     <= '0;
      asker_ready <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (fresh_now[s]) begin
          received[s]    <= 1'b0;
          readers[s]     <= 2'(3'd1 + gained[s]);
          asker_ready[s] <= 1'b0;
        end else begin
          if (reply_valid && reply_seq == 4'(s)) begin
            received[s] <= 1'b1;
          end
          readers[s] <= 2'(3'(readers[s]) + gained[s] - dropped[s]);
          if (asker_filled[s]) begin
            asker_ready[s] <= 1'b1;
          end
        end
      end
    end
  end

  assign renewed = fresh_now;

  // The budget counts free numbers in a row from the next one. Numbers freed
  // in this cycle only count from the next, so it never runs ahead.
  logic [15:0] free;
  logic [15:0] free_ahead;      // from the next number on
  logic [4:0]  run;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      free[s] = received[s] & (readers[s] == 2'd0) & ~late_touched[s];
    end
    free_ahead = 16'({free, free} >> next_seq);
    run        = 5'd16;
    for (int k = 15; k >= 0; k--) begin
      if (!free_ahead[k]) begin
        run = 5'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_budget <= 5'd16;
    end else begin
      seq_budget <= run - seqs_taken;
    end
  end

  // PARKED TRIANGLES
  logic [15:0]     reply_ok;
  logic [1:0]      walk_reader;       // the late walk's cube asks for no number
  logic [1:0][3:0] walk_reader_seq;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      walk_reader[h]     = late_walked[h] & (late_asked[h] == '0);
      walk_reader_seq[h] = late_asked_before[h];
    end
  end

  waiting_buffer waiting (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .park_valid      (park_valid),
    .park_first      (park_first),
    .park_order      (park_order),
    .park_count      (park_count),
    .park_triangle   (park_triangle),
    .park_base       (park_base),
    .park_vertex     (park_vertex),
    .park_asked      (park_asked),
    .park_grant      (park_grant),
    .park_grant_base (park_grant_base),
    .walk_reader     (walk_reader),
    .walk_reader_seq (walk_reader_seq),
    .reply_valid     (reply_valid),
    .reply_seq       (reply_seq),
    .reply_data      (reply_data),
    .reply_ok        (reply_ok),
    .wait_valid      (wait_valid),
    .wait_keep       (wait_keep),
    .wait_rotate     (wait_rotate),
    .wait_data       (wait_data),
    .wait_ready      (wait_ready)
  );

  // REPLY READY
  // A reply is taken only when the cube that asked for it has parked its
  // triangles and those of every cube that it completes will leave within
  // the deadline, and never without a request counted for it. The verdict
  // per number is registered for timing. It falls when the number is asked
  // again, which is masked as it is registered, and when a cube that the
  // reply completes is walked, which reaches the waiting buffer only after a
  // reply taken on the verdict before.
  logic [15:0] answer_ok;
  logic [3:0]  next_reply;      // number of the next reply at the port
  logic [3:0]  second_reply;
  logic [1:0]  in_flight;       // replies taken, or perhaps taken, but not yet counted

  assign next_reply   = reply_seq + 4'(reply_valid);
  assign second_reply = next_reply + 4'd1;
  assign in_flight    = 2'(reply_valid) + 2'(lookup_rsp_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_ok        <= '0;
      lookup_rsp_ready <= 1'b0;
    end else begin
      answer_ok        <= asker_ready & reply_ok & ~fresh_now;
      lookup_rsp_ready <= (unanswered > 5'(in_flight))
                        & answer_ok[next_reply]
                        & (~lookup_rsp_ready | answer_ok[second_reply]);
    end
  end

  // PARITY IN USE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_busy <= '0;
    end else begin
      logic [1:0] busy;
      busy = '0;
      for (int i = 0; i < REQUEST_DEPTH; i++) begin
        if (3'(i) < request_used) begin
          busy[request_parity[i]] = 1'b1;
        end
      end
      parity_busy <= queue_busy | busy;
    end
  end

  // CHECKS
  outstanding_limit : assert property (@(posedge clk) disable iff (!rst_n)
    unanswered <= 5'd16);
  reply_has_request : assert property (@(posedge clk) disable iff (!rst_n)
    !reply_valid || unanswered > 5'($past(request_counted)));
  for (genvar h = 0; h < 2; h++) begin : walk_check
    fresh_matches_walk : assert property (@(posedge clk) disable iff (!rst_n)
      !walked[h] || asked_count[h] == 5'(walk_fresh[h]));
    read_while_held : assert property (@(posedge clk) disable iff (!rst_n)
      !walked[h] || (held_read[h] & ~held_before[h]) == '0);
  end
  budget_kept : assert property (@(posedge clk) disable iff (!rst_n)
    seqs_taken <= seq_budget);
  request_queue_kept : assert property (@(posedge clk) disable iff (!rst_n)
    request_used <= 3'(REQUEST_DEPTH));
  edges_left_counted : assert property (@(posedge clk) disable iff (!rst_n)
    request_used == '0 || 5'(request_left[0]) == 5'($countones(request_edges[0])));
  skid_behind_port : assert property (@(posedge clk) disable iff (!rst_n)
    !skid_valid || lookup_req_valid);
  request_held : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(lookup_req_valid && !lookup_req_ready)
    || (lookup_req_valid && lookup_req_data == $past(lookup_req_data)));

  for (genvar p = 0; p < 2; p++) begin : parity_check
    tag_stable_while_used : assert property (@(posedge clk) disable iff (!rst_n)
      !parity_busy[p] || block_tag[p] == $past(block_tag[p]));
  end

endmodule
