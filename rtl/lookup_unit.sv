// Face-edge lookups, reply cache and the waiting cubes.
module lookup_unit (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [1:0][27:0]    block_tag,          // by parity

  // LOOKUP PORT
  output logic                lookup_req_valid,
  input  logic                lookup_req_ready,
  output logic [47:0]         lookup_req_data,
  input  logic                lookup_rsp_valid,
  output logic                lookup_rsp_ready,
  input  logic [31:0]         lookup_rsp_data,

  // ENTRY ALLOCATION
  output logic [7:0]          alloc_seq,
  output logic                alloc_free,
  input  logic [3:0]          alloc_take,

  // FILL FROM THE EMIT LANES
  input  logic [3:0]          fill_valid,
  output logic [3:0]          fill_ready,
  input  logic [3:0][2:0]     fill_entry,
  input  logic [3:0][1:0]     fill_group,
  input  logic [3:0][2:0]     fill_used,
  input  logic [3:0][2:0]     fill_face,
  input  logic [3:0][95:0]    fill_data,
  input  logic [3:0][63:0]    fill_case,
  input  logic [3:0]          fill_last,
  input  logic [3:0][5:0]     fill_x,
  input  logic [3:0][5:0]     fill_y,
  input  logic [3:0][5:0]     fill_z,
  input  logic [3:0]          fill_parity,

  // COMPLETED CUBES TO THE TRIANGLE PORT
  output logic                wait_valid,
  output logic [3:0]          wait_keep,
  output logic [383:0]        wait_data,
  input  logic                wait_ready,

  // PARITY IN USE
  input  logic [1:0]          queue_busy,
  input  logic [3:0][1:0]     lane_busy,
  output logic [1:0]          parity_busy,

  output logic [31:0]         lookups_sent
);

  localparam int OUTSTANDING = 16;

  // REPLY PORT
  // The port register feeds the waiting entries and, through them, the
  // triangle port register with nothing in between.
  logic        reply_valid;
  logic [31:0] reply_data;
  logic [3:0]  reply_seq;
  logic [3:0]  next_seq;       // sequence number of the next reply
  logic        reply_taken;

  assign reply_taken = lookup_rsp_valid & lookup_rsp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      next_seq    <= '0;
    end else begin
      reply_valid <= reply_taken;
      if (reply_taken) begin
        next_seq <= next_seq + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reply_taken) begin
      reply_data <= lookup_rsp_data;
      reply_seq  <= next_seq;
    end
  end

  // ALLOCATION
  logic [7:0] entry_free;
  logic       alloc;

  assign alloc      = |alloc_take;
  assign alloc_free = entry_free[alloc_seq[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_seq <= '0;
    end else if (alloc) begin
      alloc_seq <= alloc_seq + 8'd1;
    end
  end

  // FILL ARBITER
  logic [1:0] fill_turn;
  logic [1:0] fill_lane;
  logic       fill;

  always_comb begin
    fill_lane = fill_turn;
    for (int k = 3; k >= 0; k--) begin
      if (fill_valid[2'(fill_turn + 2'(k))]) begin
        fill_lane = 2'(fill_turn + 2'(k));
      end
    end
  end

  assign fill = |fill_valid;

  always_comb begin
    fill_ready = '0;
    fill_ready[fill_lane] = fill;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_turn <= '0;
    end else if (fill) begin
      fill_turn <= fill_lane + 2'd1;
    end
  end

  // WALKER
  logic [2:0]  walk_entry;
  logic        walk_ready;
  logic [11:0] walk_mask;
  logic [5:0]  walk_x;
  logic [5:0]  walk_y;
  logic [5:0]  walk_z;
  logic        walk_parity;
  logic [3:0]  walk_edge;
  logic        walk_has_edge;
  logic        walk_go;
  logic        walk_step;
  logic        walk_pending;
  logic [31:0] walk_value;
  logic        walk_finish;

  always_comb begin
    walk_edge = '0;
    for (int e = 11; e >= 0; e--) begin
      if (walk_mask[e]) begin
        walk_edge = 4'(e);
      end
    end
  end

  assign walk_has_edge = |walk_mask;

  // Edge sources. The earlier cube in cube order asks for a shared edge and
  // leaves it in the cache, and the later one reads it there.
  logic x1;
  logic y1;
  logic z1;
  logic hit_row;
  logic hit_prev_y;
  logic hit_prev_z;
  logic hit_column;
  logic hit;
  logic fresh;

  assign x1         = (walk_x == 6'd1);
  assign y1         = (walk_y == 6'd1);
  assign z1         = (walk_z == 6'd1);
  assign hit_row    = (walk_edge == 4'd0) & z1 & ~y1;   // x-edge (x, y-1, 0), from edge 1 of the row below
  assign hit_prev_y = (walk_edge == 4'd4) & z1 & ~x1;   // y-edge (x-1, y, 0), from edge 5 of the cube before
  assign hit_prev_z = (walk_edge == 4'd8) & y1 & ~x1;   // z-edge (x-1, 0, z), from edge 9 of the cube before
  assign hit_column = (walk_edge == 4'd8) & x1 & ~y1;   // z-edge (0, y-1, z), from edge 10 of the row below
  assign hit        = walk_has_edge & (hit_row | hit_prev_y | hit_prev_z | hit_column);
  assign fresh      = walk_has_edge & ~hit;

  // REPLY CACHE
  logic [31:0]      row_pending;
  logic [31:0][31:0] row_value;       // by x - 1, edge 1 of the z = 1 slice
  logic [2:0]       last_pending;
  logic [2:0][31:0] last_value;       // edge 5, edge 9, edge 10
  logic             cached_pending;
  logic [31:0]      cached_value;
  logic [4:0]       row_index;

  assign row_index = 5'(walk_x - 6'd1);

  always_comb begin
    if (hit_row) begin
      cached_pending = row_pending[row_index];
      cached_value   = row_value[row_index];
    end else if (hit_prev_y) begin
      cached_pending = last_pending[0];
      cached_value   = last_value[0];
    end else if (hit_prev_z) begin
      cached_pending = last_pending[1];
      cached_value   = last_value[1];
    end else begin
      cached_pending = last_pending[2];
      cached_value   = last_value[2];
    end
  end

  // A cached edge whose reply is one of the next two to arrive would complete
  // the cube too soon for the reply rule, so the walker waits for it. A reply
  // standing in the port register is taken directly. A cached value shares
  // the slots' write path with the replies, so it waits for a free cycle.
  logic hit_now;
  logic hit_wait;

  assign hit_now  = cached_pending & reply_valid & (cached_value[3:0] == reply_seq);
  assign hit_wait = (cached_pending & ~hit_now
                     & ((cached_value[3:0] == next_seq) | (cached_value[3:0] == next_seq + 4'd1)))
                  | (~cached_pending & reply_valid);

  // REQUEST QUEUE
  logic [1:0]       request_count;
  logic [1:0][47:0] request;
  logic [4:0]       in_flight;      // requests made and not yet answered
  logic [4:0]       unanswered;     // requests sent and not yet answered
  logic [3:0]       request_seq;
  logic             request_push;
  logic             request_sent;
  logic [47:0]      request_data;

  assign walk_go      = walk_ready
                      & (~walk_has_edge
                         | (hit & ~hit_wait)
                         | (fresh & (request_count != 2'd2) & (in_flight != 5'(OUTSTANDING))));
  assign walk_step    = walk_go & walk_has_edge;
  assign walk_finish  = walk_go & ((walk_mask & ~(12'd1 << walk_edge)) == 12'd0);
  assign request_push = walk_step & fresh;
  assign walk_pending = fresh | (cached_pending & ~hit_now);
  assign walk_value   = fresh   ? {28'd0, request_seq}
                      : hit_now ? reply_data
                      : cached_value;

  // Owner of the edge: x-edges at (x, y-1+dy, z-1+dz), y-edges at
  // (x-1+dx, y, z-1+dz), z-edges at (x-1+dx, y-1+dy, z).
  always_comb begin
    logic [5:0] owner_x;
    logic [5:0] owner_y;
    logic [5:0] owner_z;
    logic [1:0] axis;
    owner_x = walk_x;
    owner_y = walk_y;
    owner_z = walk_z;
    axis    = walk_edge[3:2];
    case (walk_edge[3:2])
      2'd0: begin
        owner_y = walk_y - {5'd0, ~walk_edge[0]};
        owner_z = walk_z - {5'd0, ~walk_edge[1]};
      end
      2'd1: begin
        owner_x = walk_x - {5'd0, ~walk_edge[0]};
        owner_z = walk_z - {5'd0, ~walk_edge[1]};
      end
      default: begin
        owner_x = walk_x - {5'd0, ~walk_edge[0]};
        owner_y = walk_y - {5'd0, ~walk_edge[1]};
      end
    endcase
    request_data = {block_tag[walk_parity], axis, owner_z, owner_y, owner_x};
  end

  assign lookup_req_valid = (request_count != 2'd0);
  assign lookup_req_data  = request[0];
  assign request_sent     = lookup_req_valid & lookup_req_ready;

  always_ff @(posedge clk) begin
    if (request_sent) begin
      request[0] <= request[1];
    end
    if (request_push) begin
      request[request_count - 2'(request_sent)] <= request_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_count <= '0;
      request_seq   <= '0;
      in_flight     <= '0;
      unanswered    <= '0;
      lookups_sent  <= '0;
    end else begin
      request_count <= request_count + 2'(request_push) - 2'(request_sent);
      request_seq   <= request_seq + 4'(request_push);
      in_flight     <= in_flight + 5'(request_push) - 5'(reply_taken);
      unanswered    <= unanswered + 5'(request_sent) - 5'(reply_taken);
      lookups_sent  <= lookups_sent + 32'(request_sent);
    end
  end

  // CACHE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending  <= '0;
      last_pending <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (row_pending[i] && reply_valid && row_value[i][3:0] == reply_seq) begin
          row_pending[i] <= 1'b0;
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (last_pending[i] && reply_valid && last_value[i][3:0] == reply_seq) begin
          last_pending[i] <= 1'b0;
        end
      end
      if (request_push) begin
        case (walk_edge)
          4'd1:    row_pending[row_index] <= 1'b1;
          4'd5:    last_pending[0] <= 1'b1;
          4'd9:    last_pending[1] <= 1'b1;
          4'd10:   last_pending[2] <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (row_pending[i] && reply_valid && row_value[i][3:0] == reply_seq) begin
        row_value[i] <= reply_data;
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (last_pending[i] && reply_valid && last_value[i][3:0] == reply_seq) begin
        last_value[i] <= reply_data;
      end
    end
    if (request_push) begin
      case (walk_edge)
        4'd1:    row_value[row_index] <= {28'd0, request_seq};
        4'd5:    last_value[0] <= {28'd0, request_seq};
        4'd9:    last_value[1] <= {28'd0, request_seq};
        4'd10:   last_value[2] <= {28'd0, request_seq};
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_entry <= '0;
    end else if (walk_finish) begin
      walk_entry <= walk_entry + 3'd1;
    end
  end

  // WAITING CUBES
  logic [4:0] risk_beats;
  logic [1:0] walk_busy;

  waiting_buffer waiting (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc         (alloc),
    .alloc_entry   (alloc_seq[2:0]),
    .entry_free    (entry_free),
    .fill          (fill),
    .fill_entry    (fill_entry[fill_lane]),
    .fill_group    (fill_group[fill_lane]),
    .fill_used     (fill_used[fill_lane]),
    .fill_face     (fill_face[fill_lane]),
    .fill_data     (fill_data[fill_lane]),
    .fill_case     (fill_case[fill_lane]),
    .fill_last     (fill_last[fill_lane]),
    .fill_x        (fill_x[fill_lane]),
    .fill_y        (fill_y[fill_lane]),
    .fill_z        (fill_z[fill_lane]),
    .fill_parity   (fill_parity[fill_lane]),
    .walk_entry    (walk_entry),
    .walk_ready    (walk_ready),
    .walk_mask     (walk_mask),
    .walk_x        (walk_x),
    .walk_y        (walk_y),
    .walk_z        (walk_z),
    .walk_parity   (walk_parity),
    .walk_step     (walk_step),
    .walk_edge     (walk_edge),
    .walk_pending  (walk_pending),
    .walk_value    (walk_value),
    .walk_finish   (walk_finish),
    .reply_valid   (reply_valid),
    .reply_seq     (reply_seq),
    .reply_data    (reply_data),
    .next_seq      (next_seq),
    .reply_ahead   (lookup_rsp_ready),
    .risk_beats    (risk_beats),
    .wait_valid    (wait_valid),
    .wait_keep     (wait_keep),
    .wait_data     (wait_data),
    .wait_ready    (wait_ready),
    .walk_busy     (walk_busy)
  );

  // REPLY READY
  // The next reply is taken only if the beats that it and any reply still
  // ahead of it can complete, with the beats already complete, fit the four
  // transfers that follow it. A reply is also never taken without a request
  // sent for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_rsp_ready <= 1'b0;
    end else begin
      lookup_rsp_ready <= (risk_beats <= 5'd4) & (unanswered > 5'(lookup_rsp_ready));
    end
  end

  // PARITY IN USE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_busy <= '0;
    end else begin
      parity_busy <= queue_busy | lane_busy[0] | lane_busy[1] | lane_busy[2] | lane_busy[3] | walk_busy;
    end
  end

  // CHECKS
  outstanding_limit : assert property (@(posedge clk) disable iff (!rst_n)
    unanswered <= 5'(OUTSTANDING) && in_flight <= 5'(OUTSTANDING));
  reply_has_request : assert property (@(posedge clk) disable iff (!rst_n)
    !reply_taken || unanswered != 5'd0);
  one_allocation : assert property (@(posedge clk) disable iff (!rst_n)
    $countones(alloc_take) <= 1);

  for (genvar p = 0; p < 2; p++) begin : parity_check
    tag_stable_while_used : assert property (@(posedge clk) disable iff (!rst_n)
      !(walk_busy[p] || lane_busy[0][p] || lane_busy[1][p] || lane_busy[2][p] || lane_busy[3][p]
       || queue_busy[p]) || block_tag[p] == $past(block_tag[p]));
  end

endmodule
