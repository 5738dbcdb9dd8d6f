`timescale 1ns/1ps

module capua_mc_tb;

  // GEOMETRY
  localparam int SIDE = 33;
  localparam int SLICE = SIDE * SIDE;
  localparam int VOXELS = SIDE * SIDE * SIDE;
  localparam int BEATS = 4493;
  localparam int MAX_BLOCKS = 24;
  localparam int MAX_OUTSTANDING = 16;

  // Reply values sit far above every vertex base that the runs use, so a
  // triangle index tells at once which request it came from.
  localparam logic [31:0] REPLY_BASE = 32'hC000_0000;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_VERTEX_BASE = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_TABLE_ADDR = 8'h04;
  localparam logic [7:0] REG_TABLE_DATA = 8'h05;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h06;
  localparam logic [7:0] REG_BIST_STATUS = 8'h07;
  localparam logic [7:0] REG_BLOCKS = 8'h08;
  localparam logic [7:0] REG_VERTICES = 8'h09;
  localparam logic [7:0] REG_TRIANGLES = 8'h0A;
  localparam logic [7:0] REG_LOOKUPS = 8'h0B;
  localparam logic [31:0] ID_VALUE = 32'h434D_0001;
  localparam int REG_TIMEOUT = 2000;

  // Goal for bench_block_cycles in the workload run
  localparam int BLOCK_CYCLES_GOAL = 4545;

  // The hand-over test pulses rst_reg_n at these times in ns after the clk_reg edge that
  // launches a configuration transfer. The core takes the transfer 12.5 to 18.75 ns after that
  // edge, so the first time comes before the launch and the last after the take.
  localparam real HANDOVER_DELAYS [6] = '{-1.0, 3.0, 7.0, 11.0, 15.0, 20.0};

  // Core cycles from the last voxel beat to the vertex port stall in the
  // BIST run
  localparam int BIST_STALL_DELAYS [3] = '{20, 35, 50};

  // First failing macro of BIST runs 6 to 8 under the bist run's stuck bits. Run 6 has C2
  // (22) stuck at 1 at address 200 and P1 (1) stuck at 0 at address 2, run 7 has E1b (7) and
  // E4a (12) stuck at 1 at address 77 and E0a (4) stuck at 0 at address 255, and run 8 none.
  localparam int BIST_FAULT_FIRST [3] = '{22, 7, -1};

  // FIELD KINDS
  localparam int FIELD_FOLD = 0;
  localparam int FIELD_RANDOM = 1;
  localparam int FIELD_DENSE = 2;
  localparam int FIELD_FACE = 3;
  localparam int FIELD_CHECKER = 4;
  localparam int FIELD_EMPTY = 5;
  localparam int FIELD_SPARSE = 6;
  localparam int FIELD_TAIL = 7;

  // PORT PATTERNS
  localparam int PORT_VOXEL = 0;
  localparam int PORT_VERTEX = 1;
  localparam int PORT_TRIANGLE = 2;
  localparam int PORT_REQUEST = 3;

  typedef bit [47:0] edge_key_t;
  typedef bit [63:0] vertex_id_t;
  typedef bit [191:0] triangle_key_t;

  // DUT PORTS
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n;
  logic rst_reg_n;
  logic voxel_valid;
  logic voxel_ready;
  logic voxel_first;
  logic [127:0] voxel_data;
  logic vertex_valid;
  logic vertex_ready;
  logic [7:0] vertex_keep;
  logic [511:0] vertex_data;
  logic triangle_valid;
  logic triangle_ready;
  logic [3:0] triangle_keep;
  logic [383:0] triangle_data;
  logic lookup_req_valid;
  logic lookup_req_ready;
  logic [47:0] lookup_req_data;
  logic lookup_rsp_valid;
  logic lookup_rsp_ready;
  logic [31:0] lookup_rsp_data;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  capua_mc dut (
    .clk              (clk),
    .clk_reg          (clk_reg),
    .rst_n            (rst_n),
    .rst_reg_n        (rst_reg_n),
    .voxel_valid      (voxel_valid),
    .voxel_ready      (voxel_ready),
    .voxel_first      (voxel_first),
    .voxel_data       (voxel_data),
    .vertex_valid     (vertex_valid),
    .vertex_ready     (vertex_ready),
    .vertex_keep      (vertex_keep),
    .vertex_data      (vertex_data),
    .triangle_valid   (triangle_valid),
    .triangle_ready   (triangle_ready),
    .triangle_keep    (triangle_keep),
    .triangle_data    (triangle_data),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_ready (lookup_req_ready),
    .lookup_req_data  (lookup_req_data),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_ready (lookup_rsp_ready),
    .lookup_rsp_data  (lookup_rsp_data),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int seed;
  real period_ns;
  int cycle_limit;
  int error_count;

  // BENCH STATE
  logic [31:0] table_words [512];
  logic [63:0] case_entry [256];
  int five_triangle_code;

  logic [15:0] block_dist [MAX_BLOCKS][VOXELS];
  int fold_a;
  int fold_b;
  int fold_c;
  int fold_period;
  int noise_seed;

  logic [27:0] block_tag [MAX_BLOCKS];
  bit block_new_frame [MAX_BLOCKS];
  logic [31:0] block_base [MAX_BLOCKS];
  int block_vertices [MAX_BLOCKS];
  int block_triangles [MAX_BLOCKS];
  int block_face_first_slice [MAX_BLOCKS];
  int block_crossings_peak [MAX_BLOCKS];
  int block_triangles_peak [MAX_BLOCKS];
  int block_header_edge [MAX_BLOCKS];
  int block_count;
  event plan_event;
  int plan_kind;
  logic [27:0] plan_tag;
  bit plan_new_frame;
  int local_index [VOXELS][3];
  int beat_crossings [BEATS];
  int beat_triangles [BEATS];

  logic [63:0] expected_vertex [$];
  int expected_vertex_block [$];
  int expected_vertex_index [$];
  int triangle_owner [triangle_key_t][$];
  int triangles_expected;
  int face_slices [edge_key_t];
  int face_last_slice [edge_key_t];
  int face_requests [edge_key_t];
  int face_users [edge_key_t][$];
  int last_request_user;

  // Cubes with face edges, in cube order
  int cube_position [$];
  int cube_pending [$];
  int cube_last_edge [$];
  int cube_reply_edge [$];
  int cube_reply_seq [$];

  logic [31:0] core_vertex_base;
  logic [31:0] chain_base;

  // Block whose base is one of two configurations, decided by its first
  // triangle with a local vertex
  bit base_open;
  int base_slot;
  logic [31:0] base_other;
  int base_outcome;
  string sweep_outcomes;

  int source_queue [$];
  int source_beat;

  int ready_percent [4];
  int ready_low_min [4];
  int ready_low_max [4];
  int ready_high_min [4];
  int ready_high_max [4];
  int ready_left [4];
  bit ready_level [4];

  logic [47:0] request_word [$];
  int reply_edge [$];
  int reply_first_user [$];
  int pending_seq [$];
  int pending_due [$];
  int latency_min;
  int latency_max;
  bit latency_hold;
  int outstanding;
  int outstanding_peak;
  int requests_epoch;
  int last_due;

  int edge_now;
  bit rst_n_seen;
  bit partners_flushed;
  bit started;
  int last_progress_edge;
  int last_output_edge;
  real last_output_time;
  bit triangle_ready_at [$];
  int vertices_epoch;
  int triangles_epoch;
  int five_cycle_cubes;
  int five_cycle_worst;
  int five_cycle_reply_stalls;      // checked cubes with triangle_ready low at the reply's edge
  bit stall_at_reply;
  int reply_stall_edges;
  int last_reply_stall;
  bit bist_watch;
  int bist_ready_edge;

  // Outputs as seen for the coming edge
  logic s_voxel_ready;
  logic s_vertex_valid;
  logic [7:0] s_vertex_keep;
  logic [511:0] s_vertex_data;
  logic s_triangle_valid;
  logic [3:0] s_triangle_keep;
  logic [383:0] s_triangle_data;
  logic s_lookup_req_valid;
  logic [47:0] s_lookup_req_data;
  logic s_lookup_rsp_ready;
  bit voxel_taken;
  bit vertex_taken;
  bit triangle_taken;
  bit request_taken;
  bit reply_taken;

  int epoch_first_block;

  bit reg_request_before;
  bit reg_ack_before;
  bit reg_job;
  bit reg_job_write;
  logic [7:0] reg_job_address;
  logic [31:0] reg_job_data;
  bit reg_done;
  logic [31:0] reg_result;

  // CLOCKS
  initial begin
    period_ns = 6.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts 3.3 ns late so that its edges never meet the
  // core clock's edges at 6.25 ns, which keeps the two domains apart.
  initial begin
    #3.3;
    forever #20.0 clk_reg = ~clk_reg;
  end

  // RANDOM NUMBERS
  // Each draw writes its state variable directly, and words that draw are
  // built by tasks, one draw a statement. The two-state simulator lost the
  // results of draws made through an inout argument, evaluated a word
  // function in a branch not taken, and orders the operands of a
  // concatenation its own way, so the two simulators ran different traffic.
  int unsigned field_state;
  int unsigned port_state;

  function automatic int unsigned next_state(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned field_random();
    field_state = next_state(field_state);
    return field_state;
  endfunction

  function automatic int unsigned port_random();
    port_state = next_state(port_state);
    return port_state;
  endfunction

  function automatic int field_range(int low, int high);
    return low + int'(field_random() % (high - low + 1));
  endfunction

  function automatic int port_range(int low, int high);
    return low + int'(port_random() % (high - low + 1));
  endfunction

  function automatic bit port_chance(int percent);
    if (percent >= 100)
      return 1'b1;
    return int'(port_random() % 100) < percent;
  endfunction

  // REPORTING
  task automatic error(string message);
    error_count = error_count + 1;
    if (error_count <= 40)
      $display("ERROR core cycle %0d: %s", edge_now, message);
    else if (error_count == 41)
      $display("ERROR further errors not printed");
  endtask

  task automatic fatal(string message);
    error(message);
    $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  function automatic string edge_name(edge_key_t key);
    return $sformatf("edge (%0d,%0d,%0d) axis %0d tag 0x%07h", key[5:0], key[11:6], key[17:12], key[19:18], key[47:20]);
  endfunction

  function automatic string vertex_name(logic [63:0] word);
    return $sformatf("%016h (tag 0x%07h owner (%0d,%0d,%0d) axis %0d t %0d)", word, word[59:32], word[19:14], word[25:20],
                     word[31:26], word[13:12], word[11:0]);
  endfunction

  // CASE TABLE
  // Owner offset from corner 0 and axis of cube edge e
  function automatic void edge_geometry(int e, output int dx, output int dy, output int dz, output int axis);
    if (e < 4) begin
      axis = 0;
      dx = 1;
      dy = e & 1;
      dz = e >> 1;
    end else if (e < 8) begin
      axis = 1;
      dx = (e - 4) & 1;
      dy = 1;
      dz = (e - 4) >> 1;
    end else begin
      axis = 2;
      dx = (e - 8) & 1;
      dy = (e - 8) >> 1;
      dz = 1;
    end
  endfunction

  function automatic bit edge_crosses(int code, int e);
    int upper;
    int step;
    if (e < 4) begin
      upper = 1 + 2 * (e & 1) + 4 * (e >> 1);
      step = 1;
    end else if (e < 8) begin
      upper = ((e - 4) & 1) + 2 + 4 * ((e - 4) >> 1);
      step = 2;
    end else begin
      upper = ((e - 8) & 1) + 2 * ((e - 8) >> 1) + 4;
      step = 4;
    end
    return code[upper] != code[upper - step];
  endfunction

  task automatic read_case_table();
    int count;
    int best;
    bit [11:0] used;
    for (int w = 0; w < 512; w++)
      table_words[w] = 32'hDEAD_BEEF;
    $readmemh("tests/cases/case_table.hex", table_words);
    best = 0;
    five_triangle_code = -1;
    for (int code = 0; code < 256; code++) begin
      case_entry[code] = {table_words[2 * code + 1], table_words[2 * code]};
      if ($isunknown(case_entry[code]) || table_words[2 * code] == 32'hDEAD_BEEF ||
          table_words[2 * code + 1] == 32'hDEAD_BEEF)
        fatal($sformatf("case table entry %0d missing in tests/cases/case_table.hex", code));
      count = int'(case_entry[code][3:0]);
      if (count > 5 || ((code == 0 || code == 255) && count != 0))
        fatal($sformatf("case table entry %0d has %0d triangles", code, count));
      used = '0;
      for (int t = 0; t < count; t++)
        for (int j = 0; j < 3; j++) begin
          int e;
          e = int'(case_entry[code][4 + 12 * t + 4 * j +: 4]);
          if (e > 11 || !edge_crosses(code, e))
            fatal($sformatf("case table entry %0d lists edge %0d, which does not cross", code, e));
          used[e] = 1'b1;
        end
      for (int e = 0; e < 12; e++)
        if (edge_crosses(code, e) && !used[e])
          fatal($sformatf("case table entry %0d leaves crossing edge %0d unused", code, e));
      if (count > best) begin
        best = count;
        five_triangle_code = code;
      end
    end
  endtask

  // FIELDS
  function automatic int unsigned hash32(int unsigned value);
    int unsigned h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Dither below the fold's step spreads the fractions and never moves a sign.
  function automatic int dither(int gx, int gy, int gz);
    return ((37 * gx + 11 * gy + 23 * gz) & 63) - 32;
  endfunction

  // Tilted fold, two sheets a period, never zero for an odd period
  function automatic int fold(int gx, int gy, int gz, int a, int b, int c, int period);
    int u;
    int wave;
    u = (a * gx + b * gy + c * gz) % period;
    wave = 2 * (2 * u > period ? 2 * u - period : period - 2 * u) - period;
    return 64 * wave + dither(gx, gy, gz);
  endfunction

  function automatic int parity_pattern(int gx, int gy, int gz, int code);
    int corner;
    corner = (gx & 1) + 2 * (gy & 1) + 4 * (gz & 1);
    return (code[corner] ? -64 : 64) + dither(gx, gy, gz);
  endfunction

  // Trilinear value noise on a lattice of 8 voxels
  function automatic int value_noise(int gx, int gy, int gz, int lattice_seed);
    int total;
    int lattice;
    int unsigned key;
    int weight;
    total = 0;
    for (int k = 0; k < 8; k++) begin
      key = (32'(lattice_seed) << 24) | (32'(gx / 8 + (k & 1)) << 16) | (32'(gy / 8 + ((k >> 1) & 1)) << 8) |
            32'(gz / 8 + (k >> 2));
      lattice = int'(hash32(key) & 32'hFFF) - 2048;
      weight = ((k & 1) != 0 ? gx % 8 : 8 - gx % 8) * (((k >> 1) & 1) != 0 ? gy % 8 : 8 - gy % 8) *
               ((k >> 2) != 0 ? gz % 8 : 8 - gz % 8);
      total = total + lattice * weight;
    end
    return total >>> 6;
  endfunction

  function automatic int sprinkle(int unsigned h);
    case (h % 8)
      0: return 0;
      1: return -1;
      2: return 1;
      3: return -32768;
      4: return 32767;
      5: return -32767;
      6: return int'(h >> 16) - 32768;
      default: return int'((h >> 16) % 601) - 300;
    endcase
  endfunction

  function automatic logic [15:0] clamp(int value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // Blocks of a run sit side by side along x, so that a surface runs on from
  // one block into the next.
  task automatic make_field(int slot, int kind);
    int value;
    int x;
    int y;
    int z;
    int gx;
    int unsigned h;
    for (int n = 0; n < VOXELS; n++) begin
      x = n % SIDE;
      y = (n / SIDE) % SIDE;
      z = n / SLICE;
      gx = 32 * slot + x;
      if (kind == FIELD_RANDOM)
        value = value_noise(gx, y, z, noise_seed);
      else
        value = fold(gx, y, z, fold_a, fold_b, fold_c, fold_period);
      case (kind)
        FIELD_RANDOM: begin
          h = hash32(32'(n) ^ (32'(noise_seed) << 20) ^ 32'h5BD1_E995);
          if (h % 100 < 3)
            value = sprinkle(hash32(h));
        end
        FIELD_DENSE: begin
          // Fine folds over six slices and a checkerboard slice, well past
          // the eight crossings a beat of the divider lanes
          if (z >= 9 && z <= 14)
            value = fold(gx, y, z, 1, 2, 3, 13);
          else if (z == 16)
            value = (((gx + y + z) & 1) != 0 ? -64 : 64) + dither(gx, y, z);
        end
        FIELD_FACE: begin
          if (z <= 1)
            value = parity_pattern(gx, y, z, five_triangle_code);
        end
        FIELD_CHECKER: begin
          // Every edge on the y = 0 and z = 0 faces crosses, so each waiting
          // cube needs several new lookups.
          if (y <= 1 || z <= 1)
            value = (((gx + y + z) & 1) != 0 ? -64 : 64) + dither(gx, y, z);
        end
        FIELD_EMPTY:
          value = 64 + dither(gx, y, z);
        FIELD_SPARSE: begin
          // Three single inside voxels on the far corner column give five
          // one-triangle cubes a slice apart, the last of them the block's
          // last cube.
          value = 64 + dither(gx, y, z);
          if (x == 32 && y == 32 && z >= 28 && z % 2 == 0)
            value = -64 + dither(gx, y, z);
        end
        FIELD_TAIL: begin
          // Checkerboard over the last two slices, so that the block ends
          // with beats of up to 24 crossings and 32 triangles
          if (z >= 31)
            value = (((gx + y + z) & 1) != 0 ? -64 : 64) + dither(gx, y, z);
        end
        default: ;
      endcase
      block_dist[slot][n] = clamp(value);
    end
  endtask

  function automatic vertex_id_t local_id(logic [31:0] index);
    return {32'h0, index};
  endfunction

  function automatic vertex_id_t face_id(edge_key_t key);
    return {16'h8000, key};
  endfunction

  // Stands in for a lookup reply in the block digests, which are compared
  // with the reference model offline.
  function automatic int unsigned digest_reply(edge_key_t key);
    return 32'h8000_0000 | hash32(key[31:0] ^ hash32({16'h0, key[47:32]}));
  endfunction

  function automatic edge_key_t face_key(logic [27:0] tag, int x, int y, int z, int axis);
    return {tag, 2'(axis), 6'(z), 6'(y), 6'(x)};
  endfunction

  function automatic int fraction_of(logic [15:0] d0, logic [15:0] d1);
    int v0;
    int v1;
    int t;
    v0 = int'($signed(d0));
    v1 = int'($signed(d1));
    if (v0 < 0)
      v0 = -v0;
    if (v1 < 0)
      v1 = -v1;
    t = (4096 * v0) / (v0 + v1);
    return t > 4095 ? 4095 : t;
  endfunction

  function automatic int cube_number(int slot, int x, int y, int z);
    return 32768 * slot + 1024 * (z - 1) + 32 * (y - 1) + x - 1;
  endfunction

  function automatic string cube_name(int number);
    return $sformatf("cube (%0d,%0d,%0d) of block %0d", number % 32 + 1, (number / 32) % 32 + 1, (number / 1024) % 32 + 1,
                     number / 32768);
  endfunction

  function automatic bit sign_at(int slot, int x, int y, int z);
    return block_dist[slot][x + SIDE * y + SLICE * z][15];
  endfunction

  task automatic build_reference(int slot);
    int count;
    int stride [3];
    int n;
    int x;
    int y;
    int z;
    int code;
    int triangles;
    int face_cube;
    int first_slice;
    int lookups;
    longint unsigned vertex_digest;
    int unsigned triangle_digest;
    int unsigned value [3];
    vertex_id_t id [3];
    edge_key_t key;
    logic [15:0] d0;
    logic [15:0] d1;
    stride[0] = 1;
    stride[1] = SIDE;
    stride[2] = SLICE;
    for (int b = 0; b < BEATS; b++) begin
      beat_crossings[b] = 0;
      beat_triangles[b] = 0;
    end

    // Vertex numbering
    count = 0;
    vertex_digest = 0;
    for (n = 0; n < VOXELS; n++) begin
      x = n % SIDE;
      y = (n / SIDE) % SIDE;
      z = n / SLICE;
      for (int axis = 0; axis < 3; axis++) begin
        local_index[n][axis] = -1;
        if (x >= 1 && y >= 1 && z >= 1) begin
          d0 = block_dist[slot][n];
          d1 = block_dist[slot][n - stride[axis]];
          if (d0[15] != d1[15]) begin
            local_index[n][axis] = count;
            expected_vertex.push_back({4'h0, block_tag[slot], 6'(z), 6'(y), 6'(x), 2'(axis),
                                       12'(fraction_of(d0, d1))});
            vertex_digest = vertex_digest + 64'(count + 1) * expected_vertex[$];
            expected_vertex_block.push_back(slot);
            expected_vertex_index.push_back(count);
            count = count + 1;
            beat_crossings[n / 8] = beat_crossings[n / 8] + 1;
          end
        end
      end
    end
    block_vertices[slot] = count;

    // Cubes and triangles
    triangles = 0;
    first_slice = 0;
    lookups = 0;
    triangle_digest = 0;
    for (n = SLICE + SIDE + 1; n < VOXELS; n++) begin
      x = n % SIDE;
      y = (n / SIDE) % SIDE;
      z = n / SLICE;
      if (x == 0 || y == 0)
        continue;
      code = 0;
      for (int k = 0; k < 8; k++)
        code[k] = sign_at(slot, x - 1 + (k & 1), y - 1 + ((k >> 1) & 1), z - 1 + (k >> 2));
      if (code == 0 || code == 255)
        continue;
      face_cube = -1;
      for (int e = 0; e < 12; e++) begin
        int dx;
        int dy;
        int dz;
        int axis;
        int ox;
        int oy;
        int oz;
        edge_geometry(e, dx, dy, dz, axis);
        ox = x - 1 + dx;
        oy = y - 1 + dy;
        oz = z - 1 + dz;
        if (edge_crosses(code, e) && (ox == 0 || oy == 0 || oz == 0)) begin
          key = face_key(block_tag[slot], ox, oy, oz, axis);
          if (!face_slices.exists(key)) begin
            face_slices[key] = 1;
            face_last_slice[key] = z;
            face_users[key].push_back(cube_number(slot, x, y, z));
            lookups = lookups + 1;
            if (z == 1)
              first_slice = first_slice + 1;
          end else if (face_last_slice[key] != z) begin
            face_slices[key] = face_slices[key] + 1;
            face_last_slice[key] = z;
            face_users[key].push_back(cube_number(slot, x, y, z));
            lookups = lookups + 1;
          end
          if (face_cube < 0) begin
            face_cube = cube_position.size();
            cube_position.push_back(cube_number(slot, x, y, z));
            cube_pending.push_back(int'(case_entry[code][3:0]));
            cube_last_edge.push_back(-1);
            cube_reply_edge.push_back(-1);
            cube_reply_seq.push_back(-1);
          end
        end
      end
      for (int t = 0; t < int'(case_entry[code][3:0]); t++) begin
        for (int j = 0; j < 3; j++) begin
          int e;
          int dx;
          int dy;
          int dz;
          int axis;
          int ox;
          int oy;
          int oz;
          e = int'(case_entry[code][4 + 12 * t + 4 * j +: 4]);
          edge_geometry(e, dx, dy, dz, axis);
          ox = x - 1 + dx;
          oy = y - 1 + dy;
          oz = z - 1 + dz;
          if (ox == 0 || oy == 0 || oz == 0) begin
            key = face_key(block_tag[slot], ox, oy, oz, axis);
            id[j] = face_id(key);
            value[j] = digest_reply(key);
          end else begin
            value[j] = block_base[slot] + 32'(local_index[ox + SIDE * oy + SLICE * oz][axis]);
            id[j] = local_id(value[j]);
          end
        end
        triangle_digest = triangle_digest + hash32(value[0] ^ hash32(value[1] ^ hash32(value[2])));
        triangle_owner[{id[0], id[1], id[2]}].push_back(face_cube);
        triangles = triangles + 1;
        beat_triangles[n / 8] = beat_triangles[n / 8] + 1;
      end
    end
    block_triangles[slot] = triangles;
    triangles_expected = triangles_expected + triangles;
    $display("NOTE block %0d tag 0x%07h base 0x%08h vertices %0d triangles %0d lookups %0d digests %016h %08h", slot,
             block_tag[slot], block_base[slot], count, triangles, lookups, vertex_digest, triangle_digest);
    block_face_first_slice[slot] = first_slice;
    block_crossings_peak[slot] = 0;
    block_triangles_peak[slot] = 0;
    for (int b = 0; b < BEATS; b++) begin
      if (beat_crossings[b] > block_crossings_peak[slot])
        block_crossings_peak[slot] = beat_crossings[b];
      if (beat_triangles[b] > block_triangles_peak[slot])
        block_triangles_peak[slot] = beat_triangles[b];
    end
  endtask

  // One process builds every block, so that the reference is compiled once.
  always @(plan_event) begin
    int slot;
    if (block_count == MAX_BLOCKS)
      fatal("too many blocks for one run");
    slot = block_count;
    block_tag[slot] = plan_tag;
    block_new_frame[slot] = plan_new_frame;
    block_base[slot] = plan_new_frame ? core_vertex_base : chain_base;
    block_header_edge[slot] = -1;
    make_field(slot, plan_kind);
    build_reference(slot);
    chain_base = block_base[slot] + 32'(block_vertices[slot]);
    source_queue.push_back(slot);
    block_count = slot + 1;
  end

  function automatic int common_code(int slot);
    int seen [256];
    int code;
    int best;
    int n;
    for (int c = 0; c < 256; c++)
      seen[c] = 0;
    for (n = SLICE + SIDE + 1; n < VOXELS; n++) begin
      if (n % SIDE == 0 || (n / SIDE) % SIDE == 0)
        continue;
      code = 0;
      for (int k = 0; k < 8; k++)
        code[k] = block_dist[slot][n - (1 - (k & 1)) - SIDE * (1 - ((k >> 1) & 1)) - SLICE * (1 - (k >> 2))][15];
      seen[code] = seen[code] + 1;
    end
    best = -1;
    for (int c = 0; c < 256; c++)
      if (case_entry[c][3:0] >= 3 && (best < 0 || seen[c] > seen[best]))
        best = c;
    return best;
  endfunction

  // A block's base follows the configuration that the core holds when its
  // header arrives, so submit a block only after its configuration is in.
  task automatic submit_block(int kind, logic [27:0] tag, bit new_frame);
    int slot;
    slot = block_count;
    plan_kind = kind;
    plan_tag = tag;
    plan_new_frame = new_frame;
    -> plan_event;
    wait (block_count > slot);
  endtask

  task automatic beat_word(int slot, int beat, output logic [127:0] word);
    int n;
    for (int lane = 0; lane < 8; lane++) begin
      n = 8 * beat + lane;
      if (n < VOXELS)
        word[16 * lane +: 16] = block_dist[slot][n];
      else
        word[16 * lane +: 16] = 16'(port_random());
    end
  endtask

  task automatic header_word(int slot, output logic [127:0] word);
    word[127:96] = port_random();
    word[95:64] = port_random();
    word[63:32] = port_random();
    word[31:0] = port_random();
    word[27:0] = block_tag[slot];
    word[28] = block_new_frame[slot];
  endtask

  task automatic set_pattern(int port, int percent, int low_min, int low_max, int high_min, int high_max);
    ready_percent[port] = percent;
    ready_low_min[port] = low_min;
    ready_low_max[port] = low_max;
    ready_high_min[port] = high_min;
    ready_high_max[port] = high_max;
    ready_left[port] = 0;
    ready_level[port] = 1'b0;
  endtask

  function automatic bit next_level(int port);
    if (ready_low_max[port] > 0) begin
      if (ready_left[port] == 0) begin
        ready_level[port] = !ready_level[port];
        if (ready_level[port])
          ready_left[port] = port_range(ready_high_min[port], ready_high_max[port]);
        else
          ready_left[port] = port_range(ready_low_min[port], ready_low_max[port]);
      end
      ready_left[port] = ready_left[port] - 1;
      if (!ready_level[port])
        return 1'b0;
    end
    return port_chance(ready_percent[port]);
  endfunction

  always @(posedge clk)
    rst_n_seen <= rst_n;

  task automatic take_vertices();
    int k;
    logic [63:0] word;
    k = 0;
    while (k < 8 && s_vertex_keep[k])
      k = k + 1;
    if (s_vertex_keep == 8'h00 || s_vertex_keep != 8'((1 << k) - 1))
      error($sformatf("vertex beat with keep %08b", s_vertex_keep));
    for (int i = 0; i < k; i++) begin
      word = s_vertex_data[64 * i +: 64];
      if (expected_vertex.size() == 0) begin
        error($sformatf("vertex slot %0d not expected: %s", i, vertex_name(word)));
        continue;
      end
      if (word !== expected_vertex[0])
        error($sformatf("vertex slot %0d, block %0d local index %0d: expected %s, seen %s", i, expected_vertex_block[0],
                        expected_vertex_index[0], vertex_name(expected_vertex[0]), vertex_name(word)));
      void'(expected_vertex.pop_front());
      void'(expected_vertex_block.pop_front());
      void'(expected_vertex_index.pop_front());
      vertices_epoch = vertices_epoch + 1;
    end
  endtask

  task automatic take_triangles();
    logic [31:0] value;
    vertex_id_t id [3];
    triangle_key_t key;
    int seq;
    int owner;
    int used [3];
    if (s_triangle_keep == 4'h0)
      error("triangle beat with no keep bit");
    for (int s = 0; s < 4; s++) begin
      if (!s_triangle_keep[s])
        continue;
      if (base_open)
        decide_base(s_triangle_data[96 * s +: 96]);
      for (int j = 0; j < 3; j++) begin
        value = s_triangle_data[96 * s + 32 * j +: 32];
        used[j] = -1;
        if (value >= REPLY_BASE && value - REPLY_BASE < 32'(request_word.size())) begin
          seq = int'(value - REPLY_BASE);
          if (reply_edge[seq] < 0)
            error($sformatf("triangle slot %0d uses the reply to request %0d before it was given", s, seq));
          used[j] = seq;
          id[j] = face_id(request_word[seq]);
        end else
          id[j] = local_id(value);
      end
      key = {id[0], id[1], id[2]};
      if (!triangle_owner.exists(key)) begin
        error($sformatf("triangle slot %0d not expected: %0d %0d %0d (%h %h %h)", s, s_triangle_data[96 * s +: 32],
                        s_triangle_data[96 * s + 32 +: 32], s_triangle_data[96 * s + 64 +: 32], id[0], id[1], id[2]));
        continue;
      end
      owner = triangle_owner[key].pop_front();
      if (triangle_owner[key].size() == 0)
        triangle_owner.delete(key);
      triangles_expected = triangles_expected - 1;
      triangles_epoch = triangles_epoch + 1;
      if (owner >= 0) begin
        cube_pending[owner] = cube_pending[owner] - 1;
        cube_last_edge[owner] = edge_now;
        for (int j = 0; j < 3; j++)
          if (used[j] >= 0) begin
            if (owner < reply_first_user[used[j]])
              reply_first_user[used[j]] = owner;
            if (reply_edge[used[j]] > cube_reply_edge[owner]) begin
              cube_reply_edge[owner] = reply_edge[used[j]];
              cube_reply_seq[owner] = used[j];
            end
          end
      end
    end
  endtask

  function automatic bit is_reply(logic [31:0] value);
    return value >= REPLY_BASE && value - REPLY_BASE < 32'(request_word.size());
  endfunction

  function automatic triangle_key_t triangle_key(logic [95:0] triangle, logic [31:0] shift);
    logic [31:0] value;
    int seq;
    vertex_id_t id [3];
    for (int j = 0; j < 3; j++) begin
      value = triangle[32 * j +: 32];
      seq = int'(value - REPLY_BASE);
      if (is_reply(value))
        id[j] = face_id(request_word[seq]);
      else
        id[j] = local_id(value - shift);
    end
    return {id[0], id[1], id[2]};
  endfunction

  // The open block is the only one in flight, so every expected triangle
  // with a local vertex is moved to the other base at once.
  task automatic move_to_base(logic [31:0] base);
    int owner [triangle_key_t][$];
    vertex_id_t id [3];
    logic [31:0] shift;
    shift = base - block_base[base_slot];
    foreach (triangle_owner[key]) begin
      {id[0], id[1], id[2]} = key;
      for (int j = 0; j < 3; j++)
        if (id[j][63:48] != 16'h8000)
          id[j] = local_id(id[j][31:0] + shift);
      owner[{id[0], id[1], id[2]}] = triangle_owner[key];
    end
    triangle_owner = owner;
    block_base[base_slot] = base;
    core_vertex_base = base;
    chain_base = base + 32'(block_vertices[base_slot]);
  endtask

  task automatic decide_base(logic [95:0] triangle);
    bit local_seen;
    local_seen = 1'b0;
    for (int j = 0; j < 3; j++)
      if (!is_reply(triangle[32 * j +: 32]))
        local_seen = 1'b1;
    if (!local_seen)
      return;
    base_open = 1'b0;
    if (triangle_owner.exists(triangle_key(triangle, 32'h0)))
      base_outcome = 0;
    else if (triangle_owner.exists(triangle_key(triangle, base_other - block_base[base_slot]))) begin
      base_outcome = 1;
      move_to_base(base_other);
    end else begin
      base_outcome = 2;
      error($sformatf("block %0d: triangle %0d %0d %0d fits neither base 0x%08h nor 0x%08h", base_slot, triangle[31:0],
                      triangle[63:32], triangle[95:64], block_base[base_slot], base_other));
    end
  endtask

  task automatic take_request();
    edge_key_t key;
    int due;
    int user;
    key = s_lookup_req_data;
    request_word.push_back(key);
    reply_edge.push_back(-1);
    reply_first_user.push_back(32'h7FFF_FFFF);
    outstanding = outstanding + 1;
    requests_epoch = requests_epoch + 1;
    if (outstanding > outstanding_peak)
      outstanding_peak = outstanding;
    if (outstanding > MAX_OUTSTANDING)
      error($sformatf("%0d lookup requests outstanding", outstanding));
    if (!face_slices.exists(key))
      error($sformatf("lookup request for %s, which no surface cube uses", edge_name(key)));
    else begin
      if (!face_requests.exists(key))
        face_requests[key] = 0;
      face_requests[key] = face_requests[key] + 1;
      if (face_requests[key] > face_slices[key])
        error($sformatf("%s requested %0d times, used in %0d slices", edge_name(key), face_requests[key],
                        face_slices[key]));
      else begin
        user = face_users[key][face_requests[key] - 1];
        if (user < last_request_user)
          error($sformatf("lookup request for %s, first used by %s, after one for %s", edge_name(key), cube_name(user),
                          cube_name(last_request_user)));
        last_request_user = user;
      end
    end
    if (latency_hold)
      due = 32'h7FFF_FFFF;
    else
      due = edge_now + port_range(latency_min, latency_max);
    if (due < last_due)
      due = last_due;
    last_due = due;
    pending_seq.push_back(request_word.size() - 1);
    pending_due.push_back(due);
  endtask

  // Waiting-cube rule over the finished cubes
  task automatic close_cubes();
    int reply;
    int seq;
    bit ready_throughout;
    for (int c = 0; c < cube_position.size(); c++) begin
      seq = cube_reply_seq[c];
      if (cube_pending[c] != 0 || seq < 0 || reply_first_user[seq] != c)
        continue;
      reply = cube_reply_edge[c];
      ready_throughout = 1'b1;
      for (int e = reply + 1; e <= reply + 5; e++)
        if (e >= triangle_ready_at.size() || !triangle_ready_at[e])
          ready_throughout = 1'b0;
      if (!ready_throughout)
        continue;
      five_cycle_cubes = five_cycle_cubes + 1;
      if (!triangle_ready_at[reply])
        five_cycle_reply_stalls = five_cycle_reply_stalls + 1;
      if (cube_last_edge[c] - reply > five_cycle_worst)
        five_cycle_worst = cube_last_edge[c] - reply;
      if (cube_last_edge[c] > reply + 5)
        error($sformatf("%s: last reply at edge %0d, last triangle at edge %0d", cube_name(cube_position[c]), reply,
                        cube_last_edge[c]));
    end
    cube_position.delete();
    cube_pending.delete();
    cube_last_edge.delete();
    cube_reply_edge.delete();
    cube_reply_seq.delete();
  endtask

  // The responder and both stream partners are reset with rst_n, so they drop
  // whatever they held and the expected outputs of the lost blocks.
  task automatic flush_partners();
    close_cubes();
    source_queue.delete();
    source_beat = -1;
    pending_seq.delete();
    pending_due.delete();
    outstanding = 0;
    last_due = 0;
    expected_vertex.delete();
    expected_vertex_block.delete();
    expected_vertex_index.delete();
    triangle_owner.delete();
    triangles_expected = 0;
    face_slices.delete();
    face_last_slice.delete();
    face_requests.delete();
    face_users.delete();
    last_request_user = -1;
    chain_base = core_vertex_base;
    vertices_epoch = 0;
    triangles_epoch = 0;
    requests_epoch = 0;
    partners_flushed = 1'b1;
  endtask

  task automatic check_quiet();
    if (voxel_ready !== 1'b0 || vertex_valid !== 1'b0 || triangle_valid !== 1'b0 || lookup_req_valid !== 1'b0 ||
        lookup_rsp_ready !== 1'b0)
      error($sformatf("stream port active in core reset: voxel_ready %b vertex_valid %b triangle_valid %b %s %b %s %b",
                      voxel_ready, vertex_valid, triangle_valid, "lookup_req_valid", lookup_req_valid,
                      "lookup_rsp_ready", lookup_rsp_ready));
  endtask

  // Valid and data held until taken
  task automatic check_holds();
    if (s_vertex_valid && !vertex_taken) begin
      if (vertex_valid !== 1'b1)
        error("vertex_valid dropped without a transfer");
      else if (vertex_keep !== s_vertex_keep || vertex_data !== s_vertex_data)
        error("vertex beat changed while waiting for vertex_ready");
    end
    if (s_triangle_valid && !triangle_taken) begin
      if (triangle_valid !== 1'b1)
        error("triangle_valid dropped without a transfer");
      else if (triangle_keep !== s_triangle_keep || triangle_data !== s_triangle_data)
        error("triangle beat changed while waiting for triangle_ready");
    end
    if (s_lookup_req_valid && !request_taken) begin
      if (lookup_req_valid !== 1'b1)
        error("lookup_req_valid dropped without a transfer");
      else if (lookup_req_data !== s_lookup_req_data)
        error("lookup request changed while waiting for lookup_req_ready");
    end
  endtask

  task automatic drive_next();
    bit keep_voxel;
    bit keep_reply;
    keep_voxel = voxel_valid && !voxel_taken;
    keep_reply = lookup_rsp_valid && !reply_taken;
    if (!rst_n) begin
      voxel_valid = 1'b0;
      lookup_rsp_valid = 1'b0;
      keep_voxel = 1'b0;
      keep_reply = 1'b0;
    end else begin
      if (!keep_voxel) begin
        if (source_queue.size() > 0 && next_level(PORT_VOXEL)) begin
          voxel_valid = 1'b1;
          voxel_first = source_beat < 0;
          if (source_beat < 0)
            header_word(source_queue[0], voxel_data);
          else
            beat_word(source_queue[0], source_beat, voxel_data);
        end else begin
          voxel_valid = 1'b0;
          voxel_first = port_chance(50);
          voxel_data[127:96] = port_random();
          voxel_data[95:64] = port_random();
          voxel_data[63:0] = 64'h0;
        end
      end
      if (!keep_reply) begin
        if (pending_seq.size() > 0 && pending_due[0] <= edge_now + 1) begin
          lookup_rsp_valid = 1'b1;
          lookup_rsp_data = REPLY_BASE + 32'(pending_seq[0]);
        end else begin
          lookup_rsp_valid = 1'b0;
          lookup_rsp_data = port_random();
        end
      end
    end
    vertex_ready = next_level(PORT_VERTEX);
    triangle_ready = next_level(PORT_TRIANGLE);

    // Triangle port stalls that end on a reply's edge
    // A stall fills the port and skid registers and lets the waiting buffer
    // fill behind a partial parked beat on offer. After 12 edges it ends
    // with triangle_ready low on the next edge that takes a reply, or at 24
    // edges. Stalls are at least six edges apart, so the five edges after
    // each one stay high.
    if (stall_at_reply && rst_n) begin
      if (reply_stall_edges > 0) begin
        triangle_ready = 1'b0;
        reply_stall_edges = reply_stall_edges + 1;
        if ((reply_stall_edges > 12 && lookup_rsp_valid && lookup_rsp_ready === 1'b1)
            || reply_stall_edges == 24) begin
          reply_stall_edges = 0;
          last_reply_stall = edge_now + 1;
        end
      end else if (edge_now + 1 > last_reply_stall + 5 && port_chance(4))
        reply_stall_edges = 1;
    end
    lookup_req_ready = next_level(PORT_REQUEST);
  endtask

  // A clock that starts unknown falls at time 0 in four-state simulation, which
  // is no clock edge.
  always @(negedge clk) if ($realtime > 0.0) begin
    edge_now = edge_now + 1;
    voxel_taken = 1'b0;
    vertex_taken = 1'b0;
    triangle_taken = 1'b0;
    request_taken = 1'b0;
    reply_taken = 1'b0;
    if (started && rst_n_seen) begin
      voxel_taken = voxel_valid && s_voxel_ready;
      vertex_taken = s_vertex_valid && vertex_ready;
      triangle_taken = s_triangle_valid && triangle_ready;
      request_taken = s_lookup_req_valid && lookup_req_ready;
      reply_taken = lookup_rsp_valid && s_lookup_rsp_ready;
      if (voxel_taken) begin
        if (source_beat < 0) begin
          block_header_edge[source_queue[0]] = edge_now;
          source_beat = 0;
        end else begin
          source_beat = source_beat + 1;
          if (source_beat == BEATS) begin
            void'(source_queue.pop_front());
            source_beat = -1;
          end
        end
      end
      if (reply_taken) begin
        reply_edge[pending_seq[0]] = edge_now;
        void'(pending_seq.pop_front());
        void'(pending_due.pop_front());
        outstanding = outstanding - 1;
      end
      if (request_taken)
        take_request();
      if (vertex_taken)
        take_vertices();
      if (triangle_taken)
        take_triangles();
      if (voxel_taken || vertex_taken || triangle_taken || request_taken || reply_taken)
        last_progress_edge = edge_now;
      if (vertex_taken || triangle_taken) begin
        last_output_edge = edge_now;
        last_output_time = $realtime - period_ns / 2.0;
      end
      if (rst_n)
        check_holds();
      if ($isunknown({voxel_ready, vertex_valid, triangle_valid, lookup_req_valid, lookup_rsp_ready}))
        error("unknown value on a stream control output");
    end
    if (started && !rst_n) begin
      check_quiet();
      if (!partners_flushed)
        flush_partners();
    end else
      partners_flushed = 1'b0;
    if (bist_watch && voxel_ready === 1'b1 && bist_ready_edge < 0)
      bist_ready_edge = edge_now;
    if (edge_now > cycle_limit)
      fatal($sformatf("run exceeded %0d core cycles", cycle_limit));
    drive_next();
    triangle_ready_at.push_back(triangle_ready);
    s_voxel_ready = voxel_ready;
    s_vertex_valid = vertex_valid;
    s_vertex_keep = vertex_keep;
    s_vertex_data = vertex_data;
    s_triangle_valid = triangle_valid;
    s_triangle_keep = triangle_keep;
    s_triangle_data = triangle_data;
    s_lookup_req_valid = lookup_req_valid;
    s_lookup_req_data = lookup_req_data;
    s_lookup_rsp_ready = lookup_rsp_ready;
  end

  // REGISTER PORT
  always @(negedge clk_reg) if ($realtime > 0.0) begin
    #1.0;
    if (started) begin
      if (!rst_reg_n) begin
        if (reg_ack !== 1'b0)
          error("reg_ack high during register reset");
      end else if ($isunknown(reg_ack))
        error("reg_ack unknown");
      else if (reg_ack) begin
        if (reg_ack_before)
          error("reg_ack high for more than one cycle");
        if (!reg_request_before)
          error("reg_ack without a request");
      end
    end
    reg_request_before = reg_req;
    reg_ack_before = reg_ack === 1'b1;
  end

  // One process drives the register port. An access stays pending until it
  // is acknowledged, however long the caller has stopped waiting for it.
  always @(negedge clk_reg) if ($realtime > 0.0) begin
    // The master is reset with the register domain and drops its access.
    if (rst_reg_n === 1'b0) begin
      reg_job = 1'b0;
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_wdata = 32'h0;
    end else if (reg_req === 1'b1) begin
      if (reg_ack === 1'b1) begin
        reg_result = reg_rdata;
        reg_done = 1'b1;
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_wdata = 32'h0;
      end
    end else if (reg_job) begin
      reg_job = 1'b0;
      reg_req = 1'b1;
      reg_write = reg_job_write;
      reg_addr = reg_job_address;
      reg_wdata = reg_job_data;
    end
  end

  task automatic reg_start(bit write, logic [7:0] address, logic [31:0] data);
    reg_job_write = write;
    reg_job_address = address;
    reg_job_data = data;
    reg_done = 1'b0;
    reg_job = 1'b1;
  endtask

  task automatic reg_finish(int limit, output bit acked, output logic [31:0] data);
    int waited;
    waited = 0;
    while (!reg_done && waited < limit) begin
      @(posedge clk_reg);
      waited = waited + 1;
    end
    acked = reg_done;
    data = reg_result;
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data_in, output logic [31:0] data_out);
    bit acked;
    reg_start(write, address, data_in);
    reg_finish(REG_TIMEOUT, acked, data_out);
    if (!acked)
      fatal($sformatf("no reg_ack for %s of register 0x%02h", write ? "write" : "read", address));
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_word(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string label);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", label, address, data,
                      expected, mask));
  endtask

  task automatic wait_configured();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      polls = polls + 1;
    end while (status[2] && polls < 100);
    if (status[2])
      error("STATUS configuration pending never cleared");
  endtask

  task automatic configure(logic [31:0] base, bit enable);
    reg_write_word(REG_VERTEX_BASE, base);
    reg_write_word(REG_CONTROL, {31'h0, enable});
    wait_configured();
    core_vertex_base = base;
  endtask

  task automatic load_table();
    reg_write_word(REG_TABLE_ADDR, 32'h0);
    for (int w = 0; w < 512; w++)
      reg_write_word(REG_TABLE_DATA, table_words[w]);
  endtask

  // SEQUENCES
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_core(24);
    #1.1;
    rst_reg_n = 1'b1;
    wait_core(4);
    #1.3;
    rst_n = 1'b1;
    wait_core(8);
  endtask

  function automatic bit drained();
    return source_queue.size() == 0 && expected_vertex.size() == 0 && triangles_expected == 0 && outstanding == 0;
  endfunction

  function automatic string source_state();
    if (source_queue.size() == 0)
      return "every block sent";
    if (source_beat < 0)
      return $sformatf("header of block %0d waiting", source_queue[0]);
    return $sformatf("block %0d at beat %0d", source_queue[0], source_beat);
  endfunction

  task automatic wait_drain(int stall_limit);
    last_progress_edge = edge_now;
    while (!drained()) begin
      @(posedge clk);
      if (edge_now - last_progress_edge > stall_limit)
        fatal($sformatf("no progress for %0d cycles, %s: %0d vertices and %0d triangles missing, %0d lookups outstanding",
                        stall_limit, source_state(), expected_vertex.size(), triangles_expected, outstanding));
    end
  endtask

  task automatic wait_triangles(int count, int limit);
    int waited;
    waited = 0;
    while (triangles_epoch < count) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit)
        fatal($sformatf("%0d triangles after %0d cycles, %0d expected", triangles_epoch, limit, count));
    end
  endtask

  // Every beat of the block has been taken at the voxel port.
  task automatic wait_sent(int slot, int limit);
    int waited;
    waited = 0;
    while (source_queue.size() != 0 && source_queue[0] <= slot) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit)
        fatal($sformatf("block %0d not sent in %0d cycles, %s", slot, limit, source_state()));
    end
  endtask

  task automatic wait_header(int slot, int limit);
    int waited;
    waited = 0;
    while (block_header_edge[slot] < 0) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit)
        fatal($sformatf("header of block %0d not accepted in %0d cycles, %s", slot, limit, source_state()));
    end
  endtask

  task automatic expect_counters(string label);
    reg_expect(REG_BLOCKS, 32'(block_count_epoch()), 32'hFFFF_FFFF, {label, " BLOCKS"});
    reg_expect(REG_VERTICES, 32'(vertices_epoch), 32'hFFFF_FFFF, {label, " VERTICES"});
    reg_expect(REG_TRIANGLES, 32'(triangles_epoch), 32'hFFFF_FFFF, {label, " TRIANGLES"});
    reg_expect(REG_LOOKUPS, 32'(requests_epoch), 32'hFFFF_FFFF, {label, " LOOKUPS"});
  endtask

  function automatic int block_count_epoch();
    return block_count - epoch_first_block;
  endfunction

  task automatic set_quiet_ports();
    set_pattern(PORT_VOXEL, 100, 0, 0, 0, 0);
    set_pattern(PORT_VERTEX, 100, 0, 0, 0, 0);
    set_pattern(PORT_TRIANGLE, 100, 0, 0, 0, 0);
    set_pattern(PORT_REQUEST, 100, 0, 0, 0, 0);
    latency_min = 1;
    latency_max = 1;
    latency_hold = 1'b0;
  endtask

  function automatic int cycles_per_block(int first_slot, int blocks);
    return (last_output_edge - block_header_edge[first_slot] + 1 + blocks - 1) / blocks;
  endfunction

  task automatic print_stream_figures(int first_slot, int blocks, string prefix);
    int crossings;
    int triangles;
    int crossings_peak;
    int triangles_peak;
    int face_first;
    crossings = 0;
    triangles = 0;
    crossings_peak = 0;
    triangles_peak = 0;
    face_first = 0;
    for (int s = first_slot; s < first_slot + blocks; s++) begin
      crossings = crossings + block_vertices[s];
      triangles = triangles + block_triangles[s];
      face_first = face_first + block_face_first_slice[s];
      if (block_crossings_peak[s] > crossings_peak)
        crossings_peak = block_crossings_peak[s];
      if (block_triangles_peak[s] > triangles_peak)
        triangles_peak = block_triangles_peak[s];
    end
    $display("FIGURE %s_cycles %0d", prefix, cycles_per_block(first_slot, blocks));
    $display("FIGURE %s_crossings_per_beat %0.2f", prefix, real'(crossings) / real'(blocks * BEATS));
    $display("FIGURE %s_triangles_per_beat %0.2f", prefix, real'(triangles) / real'(blocks * BEATS));
    $display("FIGURE %s_crossings_peak %0d", prefix, crossings_peak);
    $display("FIGURE %s_triangles_peak %0d", prefix, triangles_peak);
    $display("FIGURE %s_first_slice_lookups %0d", prefix, face_first / blocks);
    $display("FIGURE %s_lookups %0d", prefix, (requests_epoch + blocks - 1) / blocks);
  endtask

  // RUNS
  task automatic run_workload();
    load_table();
    $display("FIGURE table_loaded_ns %0d", longint'($realtime));
    configure(32'h0010_0000, 1'b1);
    set_quiet_ports();
    for (int b = 0; b < 8; b++)
      submit_block(FIELD_FOLD, 28'h00A_0000 + 28'(b), b == 0);
    wait_drain(5000);
    $display("FIGURE stream_end_ns %0d", longint'(last_output_time));
    print_stream_figures(0, 8, "block");
    if (cycles_per_block(0, 8) > BLOCK_CYCLES_GOAL)
      error($sformatf("workload took %0d core cycles a block, more than the goal of %0d", cycles_per_block(0, 8),
                      BLOCK_CYCLES_GOAL));
    if (last_output_edge > 50000)
      error($sformatf("workload took %0d core cycles, more than 50,000", last_output_edge));
  endtask

  task automatic run_random();
    logic [31:0] base;
    load_table();
    base = 32'(field_range(0, 32'h1FFF_FFFF));
    configure(base, 1'b1);
    set_pattern(PORT_VOXEL, 75, 1, 30, 20, 400);
    set_pattern(PORT_VERTEX, 70, 1, 40, 10, 300);
    set_pattern(PORT_TRIANGLE, 70, 1, 40, 10, 300);
    set_pattern(PORT_REQUEST, 60, 1, 60, 10, 300);
    latency_min = 1;
    latency_max = 40;
    noise_seed = 4 * seed;
    submit_block(FIELD_RANDOM, 28'(field_random()), 1'b1);
    noise_seed = 4 * seed + 1;
    submit_block(FIELD_RANDOM, 28'(field_random()), 1'b0);
    wait_header(0, 20000);
    wait_core(1500);

    // Base change in mid-block
    base = 32'(field_range(0, 32'h1FFF_FFFF));
    configure(base, 1'b1);
    noise_seed = 4 * seed + 2;
    submit_block(FIELD_RANDOM, 28'(field_random()), 1'b1);
    wait_drain(5000);
    expect_counters("after three blocks");
  endtask

  task automatic run_dense();
    load_table();
    configure(32'h0100_0000, 1'b1);
    set_quiet_ports();
    set_pattern(PORT_TRIANGLE, 95, 0, 0, 0, 0);
    latency_max = 6;
    submit_block(FIELD_DENSE, 28'h0D0_0001, 1'b1);
    wait_drain(5000);
    print_stream_figures(0, 1, "dense_block");
  endtask

  task automatic run_face_heavy();
    load_table();
    configure(32'h0020_0000, 1'b1);
    set_quiet_ports();
    set_pattern(PORT_TRIANGLE, 100, 20, 60, 300, 900);
    set_pattern(PORT_REQUEST, 100, 100, 400, 300, 1500);
    latency_max = 30;
    stall_at_reply = 1'b1;
    submit_block(FIELD_FACE, 28'h0FA_0001, 1'b1);
    submit_block(FIELD_FACE, 28'h0FA_0002, 1'b0);
    wait_drain(5000);
    print_stream_figures(0, 2, "face_block");
  endtask

  task automatic run_backpressure();
    load_table();
    configure(32'h0030_0000, 1'b1);
    set_quiet_ports();
    set_pattern(PORT_VERTEX, 100, 100, 600, 100, 600);
    set_pattern(PORT_TRIANGLE, 100, 100, 600, 100, 600);
    latency_max = 8;
    submit_block(FIELD_FOLD, 28'h0BB_0001, 1'b1);
    submit_block(FIELD_FOLD, 28'h0BB_0002, 1'b0);
    wait_drain(5000);
  endtask

  task automatic run_reset_core();
    int waited;
    int last_requests;
    logic [31:0] data;
    bit acked;
    load_table();
    configure(32'h0040_0000, 1'b1);
    set_quiet_ports();
    latency_hold = 1'b1;
    submit_block(FIELD_CHECKER, 28'h0C0_0001, 1'b1);

    // Sixteen requests outstanding
    waited = 0;
    last_requests = 0;
    while (outstanding < MAX_OUTSTANDING && waited < 2000) begin
      @(posedge clk);
      waited = request_word.size() == last_requests ? waited + 1 : 0;
      last_requests = request_word.size();
    end
    $display("NOTE core reset with %0d lookups outstanding, block at beat %0d", outstanding, source_beat);

    // Core reset alone
    #1.1;
    rst_n = 1'b0;
    wait_core(3);
    epoch_first_block = block_count;
    latency_hold = 1'b0;
    latency_max = 20;
    submit_block(FIELD_FOLD, 28'h0C0_0002, 1'b1);
    wait_core(9);
    @(posedge clk_reg);
    #7.0;
    rst_n = 1'b1;

    // Access in the first register cycle after release
    reg_start(1'b0, REG_CONTROL, 32'h0);
    reg_finish(REG_TIMEOUT, acked, data);
    if (!acked)
      fatal("no reg_ack for CONTROL after core reset");
    if (data !== 32'h1)
      error($sformatf("CONTROL reads 0x%08h after core reset, expected 0x00000001", data));
    wait_drain(5000);
    expect_counters("after core reset");
  endtask

  task automatic run_reset_reg();
    load_table();
    configure(32'h0050_0000, 1'b1);
    set_quiet_ports();
    set_pattern(PORT_VOXEL, 95, 0, 0, 0, 0);
    set_pattern(PORT_TRIANGLE, 90, 0, 0, 0, 0);
    latency_max = 10;
    submit_block(FIELD_FOLD, 28'h0E0_0001, 1'b1);
    submit_block(FIELD_FOLD, 28'h0E0_0002, 1'b0);
    submit_block(FIELD_FOLD, 28'h0E0_0003, 1'b1);
    wait_header(1, 20000);
    wait_core(700);

    // Register reset alone
    #2.7;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    #7.0;
    rst_reg_n = 1'b1;

    // Access in the first register cycle after release
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after register reset");
    reg_expect(REG_VERTEX_BASE, 32'h0, 32'hFFFF_FFFF, "VERTEX_BASE after register reset");
    reg_expect(REG_STATUS, 32'h0, 32'h0000_001B, "STATUS after register reset");
    wait_drain(5000);

    // The register side works again
    configure(32'h0060_0000, 1'b1);
    submit_block(FIELD_FOLD, 28'h0E0_0004, 1'b1);
    wait_drain(5000);
    expect_counters("after register reset");

    // Register reset inside the configuration hand-over, then once after STATUS shows a
    // transfer done, when only the new base may follow
    set_pattern(PORT_VOXEL, 100, 0, 0, 0, 0);
    set_pattern(PORT_TRIANGLE, 100, 0, 0, 0, 0);
    sweep_outcomes = "";
    foreach (HANDOVER_DELAYS[i])
      reset_in_handover(i);
    $display("NOTE register reset at -1, 3, 7, 11, 15 and 20 ns into the hand-over (o old, n new): %s",
             sweep_outcomes);
    if (sweep_outcomes[0] != "o" || sweep_outcomes[$size(HANDOVER_DELAYS) - 1] != "n")
      error("the hand-over test did not see the old base before the launch and the new one after the take");
    for (int i = 1; i < $size(HANDOVER_DELAYS); i++)
      if (sweep_outcomes[i - 1] == "n" && sweep_outcomes[i] == "o")
        error("a later register reset in the hand-over kept the old base where an earlier one gave the new");
    reset_after_transfer();
    expect_counters("after the register resets against transfers");
  endtask

  task automatic pulse_register_reset();
    #1.1;
    rst_reg_n = 1'b0;
    repeat (2) @(posedge clk_reg);
    #7.0;
    rst_reg_n = 1'b1;
  endtask

  // A table entry is first written wrong and then right, as the 8th and 9th writes since the
  // FIFO was flushed, so the wrong one sits in the last slot. A reset that flushed only the
  // write side would make the read side replay slots 1 to 7 and end on the wrong entry, which
  // reverses two vertices of one triangle of the block's most common case.
  task automatic reset_in_handover(int step);
    logic [31:0] old_base;
    logic [31:0] new_base;
    logic [31:0] wrong;
    int entry;
    int filler;
    int waited;
    string label;
    old_base = 32'h0A00_0000 + 32'(step) * 32'h0002_2222;
    new_base = old_base ^ 32'h3FFF_FFFF;
    pulse_register_reset();
    configure(old_base, 1'b1);

    // Table writes through the FIFO
    entry = common_code(block_count - 1);
    wrong = {case_entry[entry][63:40], case_entry[entry][35:32], case_entry[entry][39:36]};
    for (int i = 1; i <= 7; i++) begin
      filler = (entry + i) % 256;
      reg_write_word(REG_TABLE_ADDR, 32'(2 * filler));
      reg_write_word(REG_TABLE_DATA, table_words[2 * filler]);
      reg_write_word(REG_TABLE_DATA, table_words[2 * filler + 1]);
    end
    reg_write_word(REG_TABLE_ADDR, 32'(2 * entry));
    reg_write_word(REG_TABLE_DATA, table_words[2 * entry]);
    reg_write_word(REG_TABLE_DATA, wrong);
    reg_write_word(REG_TABLE_ADDR, 32'(2 * entry));
    reg_write_word(REG_TABLE_DATA, table_words[2 * entry]);
    reg_write_word(REG_TABLE_DATA, table_words[2 * entry + 1]);
    wait_core(40);

    // Base write. Its acknowledge rises at one clk_reg edge and the transfer is launched at
    // the next.
    reg_start(1'b1, REG_VERTEX_BASE, new_base);
    @(posedge reg_ack);
    #(40.0 + HANDOVER_DELAYS[step] - 0.1);
    rst_reg_n = 1'b0;
    repeat (2) @(posedge clk_reg);
    #7.0;
    rst_reg_n = 1'b1;

    label = $sformatf("after register reset %0.1f ns into the hand-over", HANDOVER_DELAYS[step]);
    reg_expect(REG_VERTEX_BASE, 32'h0, 32'hFFFF_FFFF, {"VERTEX_BASE ", label});
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, {"CONTROL ", label});
    reg_expect(REG_STATUS, 32'h0, 32'h0000_001B, {"STATUS ", label});

    // A new-frame block shows the base that the core kept, and the table entry
    core_vertex_base = old_base;
    base_open = 1'b1;
    base_slot = block_count;
    base_other = new_base;
    base_outcome = -1;
    submit_block(FIELD_FOLD, 28'h0E2_0000 + 28'(step), 1'b1);
    waited = 0;
    while (block_header_edge[base_slot] < 0) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 2000)
        fatal({"header refused ", label, ", so the core holds ENABLE 0"});
    end
    wait_drain(5000);
    if (base_open)
      error($sformatf("block %0d gave no triangle with a local vertex", base_slot));
    sweep_outcomes = {sweep_outcomes, base_outcome == 0 ? "o" : base_outcome == 1 ? "n" : "x"};
  endtask

  task automatic reset_after_transfer();
    logic [31:0] old_base;
    logic [31:0] new_base;
    bit acked;
    logic [31:0] data;
    old_base = 32'h0500_0000;
    new_base = old_base ^ 32'h3FFF_FFFF;
    configure(old_base, 1'b1);
    reg_start(1'b1, REG_VERTEX_BASE, new_base);
    reg_finish(REG_TIMEOUT, acked, data);
    if (!acked)
      fatal("no reg_ack for the VERTEX_BASE write before the register reset");
    wait_configured();
    pulse_register_reset();

    // Access in the first register cycle after release
    reg_expect(REG_VERTEX_BASE, 32'h0, 32'hFFFF_FFFF, "VERTEX_BASE after a register reset behind a transfer");
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after a register reset behind a transfer");
    reg_expect(REG_STATUS, 32'h0, 32'h0000_001B, "STATUS after a register reset behind a transfer");

    // A new-frame block shows the base that the core kept
    core_vertex_base = old_base;
    base_open = 1'b1;
    base_slot = block_count;
    base_other = new_base;
    base_outcome = -1;
    submit_block(FIELD_FOLD, 28'h0E1_0000, 1'b1);
    wait_drain(5000);
    if (base_open)
      error($sformatf("block %0d gave no triangle with a local vertex", base_slot));
    if (base_outcome == 0)
      error("the core lost a configuration that STATUS showed taken");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] pattern [5];
    logic [7:0] address [16];
    logic [31:0] reset_value [16];
    bit acked;
    bit acked_in_reset;
    string when;
    int waited;
    int entry;
    logic [31:0] changed;

    // Reset values
    wait_configured();
    address = '{REG_ID, REG_CONTROL, REG_VERTEX_BASE, REG_STATUS, REG_TABLE_ADDR, REG_TABLE_DATA, REG_BIST_CONTROL,
                REG_BIST_STATUS, REG_BLOCKS, REG_VERTICES, REG_TRIANGLES, REG_LOOKUPS, 8'h0C, 8'h3F, 8'h80, 8'hFF};
    reset_value = '{ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                    32'h0, 32'h0};
    for (int r = 0; r < 16; r++)
      reg_expect(address[r], reset_value[r], 32'hFFFF_FFFF, "reset value");

    // Writes to read-only registers and holes
    for (int r = 0; r < 16; r++)
      if (r == 0 || r == 3 || r == 7 || r >= 8) begin
        reg_write_word(address[r], r == 3 ? 32'hFFFF_FFFD : 32'hFFFF_FFFF);
        reg_expect(address[r], reset_value[r], 32'hFFFF_FFFF, "read-only after write");
      end

    // Read and write
    pattern = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    for (int i = 0; i < 5; i++) begin
      reg_write_word(REG_VERTEX_BASE, pattern[i]);
      reg_expect(REG_VERTEX_BASE, pattern[i], 32'hFFFF_FFFF, "VERTEX_BASE");
    end
    reg_write_word(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reserved bits");
    reg_write_word(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL enable");
    reg_write_word(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL disable");
    reg_write_word(REG_TABLE_ADDR, 32'd511);
    reg_expect(REG_TABLE_ADDR, 32'd511, 32'hFFFF_FFFF, "TABLE_ADDR");
    reg_write_word(REG_TABLE_ADDR, 32'h155);
    reg_expect(REG_TABLE_ADDR, 32'h155, 32'hFFFF_FFFF, "TABLE_ADDR");
    wait_configured();

    // TABLE_ADDR counts table writes and wraps
    load_table();
    reg_expect(REG_TABLE_ADDR, 32'h0, 32'hFFFF_FFFF, "TABLE_ADDR after 512 writes");
    reg_write_word(REG_TABLE_ADDR, 32'd100);
    for (int w = 100; w < 103; w++)
      reg_write_word(REG_TABLE_DATA, table_words[w]);
    reg_expect(REG_TABLE_ADDR, 32'd103, 32'hFFFF_FFFF, "TABLE_ADDR after three writes");

    // A header waits while ENABLE is 0
    configure(32'h0070_0000, 1'b0);
    set_quiet_ports();
    latency_max = 4;
    submit_block(FIELD_FOLD, 28'h0AB_0001, 1'b1);
    wait_core(400);
    if (block_header_edge[0] >= 0)
      error("block header accepted while ENABLE is 0");
    configure(32'h0070_0000, 1'b1);
    wait_drain(5000);
    expect_counters("after one block");

    // Core reset seen from the register side
    #1.1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    reg_expect(REG_STATUS, 32'h1, 32'h0000_0001, "STATUS in core reset");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in core reset");
    reg_start(1'b0, REG_CONTROL, 32'h0);
    reg_finish(20, acked, data);
    if (acked)
      error("CONTROL read acknowledged while the core is in reset");
    #3.0;
    rst_n = 1'b1;
    reg_finish(REG_TIMEOUT, acked, data);
    if (!acked)
      fatal("no reg_ack for CONTROL after core reset");
    if (data !== 32'h1)
      error($sformatf("CONTROL reads 0x%08h after core reset, expected 0x00000001", data));
    waited = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      waited = waited + 1;
    end while (status[0] && waited < 50);
    if (status[0])
      error("STATUS core in reset stays set after release");
    epoch_first_block = block_count;
    expect_counters("after core reset");

    // Posted write against a core reset. The write reverses triangle 2 of a
    // common entry, so the next block shows whether it was dropped.
    entry = common_code(0);
    changed = {case_entry[entry][63:40], case_entry[entry][35:32], case_entry[entry][39:36]};
    reg_write_word(REG_TABLE_ADDR, 32'(2 * entry));
    reg_write_word(REG_TABLE_DATA, table_words[2 * entry]);
    reg_start(1'b1, REG_TABLE_DATA, changed);
    @(negedge clk_reg);
    rst_n = 1'b0;
    reg_finish(40, acked, data);
    acked_in_reset = acked;
    repeat (10) @(posedge clk_reg);
    #3.0;
    rst_n = 1'b1;
    if (!acked) begin
      reg_finish(REG_TIMEOUT, acked, data);
      if (!acked)
        fatal("no reg_ack for the table write after core reset");
    end
    wait_configured();
    reg_read_word(REG_STATUS, status);
    when = acked_in_reset ? "in" : "after";
    $display("NOTE table write against core reset acknowledged %s it, DROPPED %b", when, status[1]);
    if (!acked_in_reset && status[1])
      error("DROPPED set by a table write acknowledged after the core reset");
    if (!status[1])
      case_entry[entry][63:32] = changed;
    reg_write_word(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0002, "DROPPED after clear");
    reg_write_word(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0002, "DROPPED after second clear");
    epoch_first_block = block_count;
    submit_block(FIELD_FOLD, 28'h0AB_0002, 1'b1);
    wait_drain(5000);
    expect_counters("after core reset and one block");

    // TEST MODE
    // Every reset follows its pin, so the core side must answer soon after rst_n rises. All
    // clock gates are open in test mode, which the beat pipeline does not survive, so
    // nothing streams, and both resets are applied again on the way out.
    test_mode = 1'b1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    wait_core(8);
    #1.1;
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    waited = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      waited = waited + 1;
    end while (status[0] && waited < 20);
    if (status[0])
      error("STATUS core in reset stays set after rst_n rises in test mode");
    reg_start(1'b0, REG_CONTROL, 32'h0);
    reg_finish(40, acked, data);
    if (!acked)
      fatal("no reg_ack for CONTROL in test mode");
    if (data !== 32'h0)
      error($sformatf("CONTROL reads 0x%08h in test mode after reset, expected 0x00000000", data));
    test_mode = 1'b0;
    reset_all();
  endtask

  task automatic run_parity_hold();
    int delivered;
    load_table();
    configure(32'h0090_0000, 1'b1);
    set_quiet_ports();
    latency_max = 4;

    // Each sparse block ends with five one-triangle cubes, which stay in the
    // emit lanes behind a stalled triangle port while the empty block after
    // it streams past. The next header reuses the sparse block's parity.
    // Three rounds, so that the cube left waiting sits at a different place
    // in its lane's queue each time.
    for (int round = 0; round < 3; round++) begin
      submit_block(FIELD_SPARSE, 28'h0DA_0001 + 28'(2 * round), round == 0);
      submit_block(FIELD_EMPTY, 28'h0DA_0002 + 28'(2 * round), 1'b0);
    end
    submit_block(FIELD_FOLD, 28'h0DA_0007, 1'b0);
    delivered = 0;
    for (int round = 0; round < 3; round++) begin
      set_pattern(PORT_TRIANGLE, 0, 0, 0, 0, 0);
      wait_sent(2 * round + 1, 20000);
      wait_core(300);
      set_pattern(PORT_TRIANGLE, 100, 0, 0, 0, 0);
      delivered = delivered + block_triangles[2 * round];
      wait_triangles(delivered, 2000);
      wait_core(100);
    end
    wait_drain(5000);
    expect_counters("after seven blocks");
  endtask

  // A first failing macro of -1 expects BIST to pass.
  task automatic wait_bist(int start_edge, int first_fail = -1);
    logic [31:0] data;
    int read_edge;
    // BIST done crosses to the register side in a few register cycles, so
    // voxel_ready may lead it by that much and no more.
    bist_ready_edge = -1;
    do begin
      read_edge = edge_now;
      reg_read_word(REG_BIST_STATUS, data);
      if (!data[0] && bist_ready_edge >= 0 && read_edge > bist_ready_edge + 40)
        error($sformatf("voxel_ready high at core cycle %0d during memory BIST", bist_ready_edge));
      bist_watch = !data[0];
    end while (!data[0] && edge_now - start_edge < 50000);
    bist_watch = 1'b0;
    if (!data[0])
      fatal("BIST not done after 50,000 cycles");
    if (first_fail < 0 && data[1])
      error($sformatf("BIST fails, first failing macro %0d", data[12:8]));
    if (first_fail >= 0 && (!data[1] || data[12:8] != 5'(first_fail)))
      error($sformatf("BIST_STATUS 0x%08h, expected a fail with first failing macro %0d", data, first_fail));
    if (data & ~32'h0000_1F03)
      error($sformatf("BIST_STATUS 0x%08h sets bits outside done, fail and the macro number", data));
    reg_expect(REG_STATUS, first_fail < 0 ? 32'h08 : 32'h18, 32'h0000_0018, "STATUS after BIST");
  endtask

  task automatic restore_case_table();
    for (int code = 0; code < 256; code++)
      case_entry[code] = {table_words[2 * code + 1], table_words[2 * code]};
  endtask

  task automatic run_bist();
    int start_edge;

    // Thirty-two BIST runs of about 2,700 cycles each on top of the blocks
    cycle_limit = 200000;

    // From an idle core
    configure(32'h0080_0000, 1'b1);
    reg_write_word(REG_BIST_CONTROL, 32'h1);
    start_edge = edge_now;
    reg_expect(REG_BIST_CONTROL, 32'h0, 32'hFFFF_FFFF, "BIST_CONTROL after start");
    wait_bist(start_edge);
    $display("FIGURE bist_cycles %0d", edge_now - start_edge);

    // Start while the last beats of a block are frozen behind a stalled
    // vertex port, and expect the block to come out whole. The stall has to
    // catch the block's last beat past the voxel input with cubes still
    // behind it, a window of a few beats, so it starts at three points.
    set_quiet_ports();
    latency_max = 4;
    foreach (BIST_STALL_DELAYS[i]) begin
      load_table();
      restore_case_table();
      submit_block(FIELD_TAIL, 28'h0B1_0001 + 28'(i), 1'b1);
      wait_sent(block_count - 1, 20000);
      wait_core(BIST_STALL_DELAYS[i]);
      set_pattern(PORT_VERTEX, 0, 0, 0, 0, 0);
      wait_core(200);
      reg_write_word(REG_BIST_CONTROL, 32'h1);
      start_edge = edge_now;
      wait_core(300);
      set_pattern(PORT_VERTEX, 100, 0, 0, 0, 0);
      wait_bist(start_edge);
      wait_drain(5000);
    end

    // Start in the middle of a block. The block must end before BIST takes
    // the macros, and BIST must then pass.
    load_table();
    restore_case_table();
    submit_block(FIELD_FOLD, 28'h0B1_0008, 1'b1);
    while (source_beat < 2000) @(posedge clk);
    reg_write_word(REG_BIST_CONTROL, 32'h1);
    start_edge = edge_now;
    wait_drain(5000);
    wait_bist(start_edge);

    // BIST leaves the case tables at zero, so a block gives no triangles.
    for (int code = 0; code < 256; code++)
      case_entry[code] = 64'h0;
    submit_block(FIELD_FOLD, 28'h0B1_0010, 1'b0);
    wait_drain(5000);

    // Reload and stream
    load_table();
    restore_case_table();
    submit_block(FIELD_FOLD, 28'h0B1_0011, 1'b0);
    wait_drain(5000);
    expect_counters("after BIST");

    // STUCK BITS
    // The macro models take their stuck bits from the run's +macro_fault, armed by the number
    // of BIST runs that each macro has entered (five so far). A stuck-at-1 is read in the
    // first up element and a stuck-at-0 in the second, so a stuck-at-1 at a high address
    // still comes first.
    foreach (BIST_FAULT_FIRST[i]) begin
      reg_write_word(REG_BIST_CONTROL, 32'h1);
      start_edge = edge_now;
      wait_bist(start_edge, BIST_FAULT_FIRST[i]);
    end

    // From run 9 on, +macro_sweep makes each macro in turn the only one with a stuck bit, so
    // that every wrapper's compare and macro number is seen.
    for (int number = 0; number < 24; number++) begin
      reg_write_word(REG_BIST_CONTROL, 32'h1);
      start_edge = edge_now;
      wait_bist(start_edge, number);
    end
  endtask

  // END OF RUN
  task automatic finish_run();
    int missing;
    close_cubes();
    if (expected_vertex.size() != 0)
      error($sformatf("%0d vertices never arrived, first %s", expected_vertex.size(), vertex_name(expected_vertex[0])));
    if (triangles_expected != 0)
      error($sformatf("%0d triangles never arrived", triangles_expected));
    if (outstanding != 0 || pending_seq.size() != 0)
      error($sformatf("%0d lookup replies never taken", outstanding));
    missing = 0;
    foreach (face_slices[key])
      if (!face_requests.exists(key)) begin
        missing = missing + 1;
        if (missing <= 5)
          error($sformatf("%s used but never requested", edge_name(key)));
      end
    $display("FIGURE cycles %0d", edge_now);
    $display("FIGURE lookups_outstanding_peak %0d", outstanding_peak);
    $display("FIGURE five_cycle_cubes %0d", five_cycle_cubes);
    $display("FIGURE five_cycle_worst %0d", five_cycle_worst);
    $display("FIGURE five_cycle_reply_stalls %0d", five_cycle_reply_stalls);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // Workload fold, about 1.6 crossings and 3.3 triangles a beat. A period of
    // 73 gives 4 triangles a beat, which fills the triangle port every cycle
    // and leaves no room for the block rate.
    fold_a = 3;
    fold_b = 1;
    fold_c = 6;
    fold_period = 89;
    noise_seed = 0;
    field_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    port_state = 32'h8765_4321 ^ (32'(seed) * 32'h85EB_CA6B);
    if (field_state == 0)
      field_state = 1;
    if (port_state == 0)
      port_state = 1;
    cycle_limit = 150000;
    error_count = 0;
    edge_now = 0;
    started = 1'b0;
    partners_flushed = 1'b0;
    block_count = 0;
    epoch_first_block = 0;
    source_beat = -1;
    triangles_expected = 0;
    outstanding = 0;
    outstanding_peak = 0;
    last_request_user = -1;
    requests_epoch = 0;
    vertices_epoch = 0;
    triangles_epoch = 0;
    last_due = 0;
    last_progress_edge = 0;
    last_output_edge = 0;
    last_output_time = 0.0;
    five_cycle_cubes = 0;
    five_cycle_worst = 0;
    five_cycle_reply_stalls = 0;
    stall_at_reply = 1'b0;
    reply_stall_edges = 0;
    last_reply_stall = -10;
    bist_watch = 1'b0;
    bist_ready_edge = -1;
    core_vertex_base = 32'h0;
    chain_base = 32'h0;
    base_open = 1'b0;
    base_slot = -1;
    base_other = 32'h0;
    base_outcome = -1;
    sweep_outcomes = "";
    reg_request_before = 1'b0;
    reg_ack_before = 1'b0;
    reg_job = 1'b0;
    reg_done = 1'b0;
    reg_result = 32'h0;
    triangle_ready_at.push_back(1'b0);
    triangle_ready_at.push_back(1'b0);
    s_voxel_ready = 1'b0;
    s_vertex_valid = 1'b0;
    s_vertex_keep = 8'h0;
    s_vertex_data = '0;
    s_triangle_valid = 1'b0;
    s_triangle_keep = 4'h0;
    s_triangle_data = '0;
    s_lookup_req_valid = 1'b0;
    s_lookup_req_data = '0;
    s_lookup_rsp_ready = 1'b0;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    voxel_valid = 1'b0;
    voxel_first = 1'b0;
    voxel_data = '0;
    vertex_ready = 1'b0;
    triangle_ready = 1'b0;
    lookup_req_ready = 1'b0;
    lookup_rsp_valid = 1'b0;
    lookup_rsp_data = 32'h0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    set_quiet_ports();
    read_case_table();
    started = 1'b1;
    reset_all();
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "dense": run_dense();
      "face_heavy": run_face_heavy();
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "registers": run_registers();
      "bist": run_bist();
      "parity_hold": run_parity_hold();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
