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
  localparam int FIELD_SPHERE = 8;
  localparam int FIELD_LEVEL = 9;
  localparam int FIELD_SIGNS = 10;
  localparam int FIELD_FOLLOWERS = 11;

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
  real sphere_x;
  real sphere_y;
  real sphere_z;
  real sphere_radius;
  int level_distance;
  int table_codes [$];
  int sweep_entries [$];
  bit follower_inside [SIDE][SIDE][2];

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
  bit bist_port_watch = 1'b0;
  bit bist_low_seen = 1'b0;
  int bist_end_edge = -1;
  bit table_ack_watch = 1'b0;
  int table_ack_edge = -1;
  int reply_stall_least;            // low edges before a stall may end on a reply
  int reply_stall_most;
  int reply_stall_ahead;            // 0, or replies before the one that a stall ends on
  int reply_stall_target;
  int reply_refused;                // edges in a row with the reply on offer refused
  bit followed [edge_key_t];
  int stall_plan [$];               // reply edges that end a stall, in order
  bit latency_by_order = 1'b0;      // latency drawn from the request's place in its block
  int latency_order_base;
  bit beat_watch = 1'b0;
  string beat_cubes [int];

  // Every cube that a reply completes
  int request_edge [$];
  int request_front [$];            // latest asking cube up to each request
  int completed_cubes;
  int completed_followers;          // checked cubes that did not ask for the reply
  int completed_worst;
  int completed_skipped;

  // Blocks cut by a header
  int block_beats [MAX_BLOCKS];
  int plan_beats;
  bit abandoned_tag [logic [27:0]];
  int abandoned_slots [$];
  int abandoned_vertices;
  int abandoned_triangles;
  int abandoned_requests;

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

  // Sphere in block coordinates, the same in every block, 64 a voxel and never zero
  function automatic int sphere_distance(int x, int y, int z);
    real dx;
    real dy;
    real dz;
    int value;
    dx = real'(x) - sphere_x;
    dy = real'(y) - sphere_y;
    dz = real'(z) - sphere_z;
    value = $rtoi(64.0 * ($sqrt(dx * dx + dy * dy + dz * dz) - sphere_radius));
    return value == 0 ? 1 : value;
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
        FIELD_SIGNS: begin
          // Random signs in the z = 0 face and the z = 1 slice, where every
          // cube asks for or reads face edges
          if (z <= 1)
            value = (hash32(32'(n) ^ (32'(noise_seed) << 20)) % 2 != 0 ? -64 : 64) + dither(gx, y, z);
        end
        FIELD_FOLLOWERS: begin
          if (z >= 2)
            value = 500;
          else
            value = (follower_inside[x][y][z] ? -64 : 64) + dither(gx, y, z);
        end
        FIELD_TAIL: begin
          // Checkerboard over the last two slices, so that the block ends
          // with beats of up to 24 crossings and 32 triangles
          if (z >= 31)
            value = (((gx + y + z) & 1) != 0 ? -64 : 64) + dither(gx, y, z);
        end
        FIELD_SPHERE:
          value = sphere_distance(x, y, z);
        FIELD_LEVEL:
          value = level_distance;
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

  function automatic string cube_place(int number);
    return $sformatf(" (%0d,%0d,%0d)", number % 32 + 1, (number / 32) % 32 + 1, (number / 1024) % 32 + 1);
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
    block_beats[slot] = plan_beats;
    make_field(slot, plan_kind);
    if (plan_beats < BEATS) begin
      // Nothing is promised about the outputs of a block that a header cuts.
      block_vertices[slot] = 0;
      block_triangles[slot] = 0;
      abandoned_tag[plan_tag] = 1'b1;
      abandoned_slots.push_back(slot);
      $display("NOTE block %0d tag 0x%07h base 0x%08h cut after %0d distance beats", slot, block_tag[slot],
               block_base[slot], plan_beats);
    end else begin
      build_reference(slot);
      chain_base = block_base[slot] + 32'(block_vertices[slot]);
    end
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

  // The next block's header follows the given number of distance beats.
  task automatic submit_cut_block(int kind, logic [27:0] tag, bit new_frame, int beats);
    plan_beats = beats;
    submit_block(kind, tag, new_frame);
    plan_beats = BEATS;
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
      if (abandoned_tag.exists(word[59:32])) begin
        abandoned_vertices = abandoned_vertices + 1;
        continue;
      end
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
      if (abandoned_triangle(s_triangle_data[96 * s +: 96])) begin
        abandoned_triangles = abandoned_triangles + 1;
        continue;
      end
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
      if (beat_watch)
        beat_cubes[edge_now] = {beat_cubes.exists(edge_now) ? beat_cubes[edge_now] : "",
                                owner >= 0 ? cube_place(cube_position[owner]) : " -"};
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

  // A triangle of an abandoned block has a vertex in its index range or a
  // reply to one of its requests.
  function automatic bit abandoned_triangle(logic [95:0] triangle);
    logic [31:0] value;
    edge_key_t key;
    logic [27:0] tag;
    int seq;
    bit found;
    found = 1'b0;
    for (int j = 0; j < 3; j++) begin
      value = triangle[32 * j +: 32];
      if (is_reply(value)) begin
        seq = int'(value - REPLY_BASE);
        key = request_word[seq];
        tag = key[47:20];
        if (abandoned_tag.exists(tag))
          found = 1'b1;
      end else
        foreach (abandoned_slots[i])
          if (value - block_base[abandoned_slots[i]] < 32'(3 * VOXELS))
            found = 1'b1;
    end
    return found;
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
    if (abandoned_tag.exists(key[47:20]))
      abandoned_requests = abandoned_requests + 1;
    else if (!face_slices.exists(key))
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
    else if (latency_by_order)
      due = edge_now + latency_min + int'(hash32(32'(request_word.size() - latency_order_base)) %
                                          32'(latency_max - latency_min + 1));
    else
      due = edge_now + port_range(latency_min, latency_max);
    if (due < last_due)
      due = last_due;
    last_due = due;
    pending_seq.push_back(request_word.size() - 1);
    pending_due.push_back(due);
    request_edge.push_back(edge_now);
    request_front.push_back(last_request_user);
  endtask

  // Face edges whose reply is the last one that a cube other than the asker
  // needs, with one request an edge a slice in cube order
  task automatic mark_followed(int slot);
    int rank [edge_key_t];
    int code;
    int best;
    int number;
    int x;
    int y;
    int z;
    edge_key_t key;
    edge_key_t best_key;
    for (int n = SLICE + SIDE + 1; n < VOXELS; n++) begin
      x = n % SIDE;
      y = (n / SIDE) % SIDE;
      z = n / SLICE;
      if (x == 0 || y == 0)
        continue;
      if (x == 1 && y == 1)
        rank.delete();
      code = 0;
      for (int k = 0; k < 8; k++)
        code[k] = sign_at(slot, x - 1 + (k & 1), y - 1 + ((k >> 1) & 1), z - 1 + (k >> 2));
      if (code == 0 || code == 255)
        continue;
      number = cube_number(slot, x, y, z) % 32768;
      best = -1;
      for (int e = 0; e < 12; e++) begin
        int dx;
        int dy;
        int dz;
        int axis;
        edge_geometry(e, dx, dy, dz, axis);
        if (!edge_crosses(code, e) || (x - 1 + dx != 0 && y - 1 + dy != 0 && z - 1 + dz != 0))
          continue;
        key = face_key(block_tag[slot], x - 1 + dx, y - 1 + dy, z - 1 + dz, axis);
        if (!rank.exists(key))
          rank[key] = 16 * number + e;
        if (rank[key] > best) begin
          best = rank[key];
          best_key = key;
        end
      end
      if (best >= 0 && best / 16 != number)
        followed[best_key] = 1'b1;
    end
  endtask

  // Asking cube of the last request taken before the edge, or -1. Cubes are
  // walked in cube order and ask as they are walked, so every cube up to it
  // had read the reply cache by then.
  function automatic int walked_before(int edge_number);
    int low;
    int high;
    int middle;
    low = 0;
    high = request_edge.size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (request_edge[middle] < edge_number)
        low = middle + 1;
      else
        high = middle;
    end
    return low == 0 ? -1 : request_front[low - 1];
  endfunction

  // Triangles of a surface cube, from the case table
  function automatic int cube_triangles(int number);
    int slot;
    int x;
    int y;
    int z;
    int code;
    slot = number / 32768;
    x = number % 32 + 1;
    y = (number / 32) % 32 + 1;
    z = (number / 1024) % 32 + 1;
    code = 0;
    for (int k = 0; k < 8; k++)
      code[k] = sign_at(slot, x - 1 + (k & 1), y - 1 + ((k >> 1) & 1), z - 1 + (k >> 2));
    return int'(case_entry[code][3:0]);
  endfunction

  // Five-cycle rule for every cube that a reply completes, whether it asked
  // for the edge or read the number from the reply cache. The last reply that
  // a cube's triangles use completes it if the cube had been walked when the
  // reply came. Left out are a cube that may have been walked after the
  // reply, one behind a cube that waited for a later reply, and one whose
  // triangles, with the asker's and those in between, exceed the ten of an
  // asker and a follower of five triangles each.
  task automatic check_completed_cubes();
    int reply;
    int seq;
    int asker;
    int latest;
    int span;
    bit behind;
    bit ready_throughout;
    latest = -1;
    for (int c = 0; c < cube_position.size(); c++) begin
      seq = cube_reply_seq[c];
      if (cube_pending[c] != 0) begin
        latest = 32'h7FFF_FFFF;
        continue;
      end
      if (seq < 0)
        continue;
      reply = cube_reply_edge[c];
      behind = latest > reply;
      if (reply > latest)
        latest = reply;
      ready_throughout = 1'b1;
      for (int e = reply + 1; e <= reply + 5; e++)
        if (e >= triangle_ready_at.size() || !triangle_ready_at[e])
          ready_throughout = 1'b0;
      if (!ready_throughout)
        continue;
      asker = reply_first_user[seq];
      span = 0;
      if (asker >= 0 && asker <= c)
        for (int k = asker; k <= c; k++)
          span = span + cube_triangles(cube_position[k]);
      if (behind || walked_before(reply) < cube_position[c] || asker < 0 || asker > c || span > 10) begin
        completed_skipped = completed_skipped + 1;
        continue;
      end
      completed_cubes = completed_cubes + 1;
      if (asker != c)
        completed_followers = completed_followers + 1;
      if (cube_last_edge[c] - reply > completed_worst)
        completed_worst = cube_last_edge[c] - reply;
      if (cube_last_edge[c] > reply + 5)
        error($sformatf("%s, completed by the reply to request %0d from %s at edge %0d: last triangle at edge %0d",
                        cube_name(cube_position[c]), seq, cube_name(cube_position[asker]), reply, cube_last_edge[c]));
    end
  endtask

  // Waiting-cube rule over the finished cubes
  task automatic close_cubes();
    int reply;
    int seq;
    bit ready_throughout;
    check_completed_cubes();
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
    //
    // With reply_stall_ahead set, a stall starts instead when that many
    // replies stand before one to a followed face edge, and ends on the edge
    // that takes it. The replies before it complete triangles, which wait
    // behind the beat on offer. While the block refuses the reply on offer,
    // every second edge is high, so that the beats move up one at a time
    // until the asker is near enough.
    if (stall_at_reply && rst_n) begin
      if (reply_stall_edges > 0) begin
        triangle_ready = 1'b0;
        reply_stall_edges = reply_stall_edges + 1;
        if (reply_stall_target >= 0) begin
          reply_refused = lookup_rsp_valid && lookup_rsp_ready !== 1'b1 ? reply_refused + 1 : 0;
          if (reply_refused > 1) begin
            triangle_ready = 1'b1;
            reply_refused = 0;
          end
        end
        if ((reply_stall_edges > reply_stall_least && lookup_rsp_valid && lookup_rsp_ready === 1'b1 &&
             pending_seq[0] >= reply_stall_target) || reply_stall_edges == reply_stall_most) begin
          reply_stall_edges = 0;
          last_reply_stall = edge_now + 1;
        end
      end else if (reply_stall_ahead > 0) begin
        if (edge_now + 1 > last_reply_stall + 5 && pending_seq.size() > reply_stall_ahead &&
            followed.exists(request_word[pending_seq[reply_stall_ahead]])) begin
          reply_stall_edges = 1;
          reply_refused = 0;
          reply_stall_target = pending_seq[reply_stall_ahead];
        end
      end else if (edge_now + 1 > last_reply_stall + 5 && port_chance(4))
        reply_stall_edges = 1;
    end

    // Planned stalls, each low on a reply's edge and the five edges before it
    while (stall_plan.size() > 0 && stall_plan[0] < edge_now + 1)
      void'(stall_plan.pop_front());
    if (stall_plan.size() > 0 && edge_now + 1 >= stall_plan[0] - 5)
      triangle_ready = 1'b0;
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
          if (block_beats[source_queue[0]] == 0) begin
            void'(source_queue.pop_front());
            source_beat = -1;
          end
        end else begin
          source_beat = source_beat + 1;
          if (source_beat == block_beats[source_queue[0]]) begin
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
  // The sign-off bench takes twelve runs at most, so five scenarios follow a run of the same
  // subject in one simulation. Each starts from quiet ports and the
  // bench's default stalls, once the run before it has drained.
  task automatic next_scenario();
    wait_drain(5000);
    set_quiet_ports();
    stall_at_reply = 1'b0;
    reply_stall_edges = 0;
    reply_stall_least = 12;
    reply_stall_most = 24;
    reply_stall_ahead = 0;
    reply_stall_target = -1;
    $display("NOTE next scenario at edge %0d", edge_now);
  endtask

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

  // The workload's fold at another period and block count, for activity against the
  // workload. It has no throughput goal, because a denser fold holds the stream back
  // behind the emit lanes.
  task automatic run_fold();
    int blocks;
    blocks = 8;
    void'($value$plusargs("fold_period=%d", fold_period));
    void'($value$plusargs("blocks=%d", blocks));
    if (fold_period % 2 == 0 || blocks < 1 || blocks > MAX_BLOCKS)
      fatal($sformatf("fold test needs an odd period and 1 to %0d blocks", MAX_BLOCKS));
    load_table();
    $display("FIGURE table_loaded_ns %0d", longint'($realtime));
    configure(32'h0110_0000, 1'b1);
    set_quiet_ports();
    for (int b = 0; b < blocks; b++)
      submit_block(FIELD_FOLD, 28'h0F0_0000 + 28'(b), b == 0);
    wait_drain(5000);
    $display("FIGURE stream_end_ns %0d", longint'(last_output_time));
    print_stream_figures(0, blocks, "fold_block");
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

  // SPHERE CODES AND PARTIAL TABLE LOADS
  // Lists the case codes of the sphere's surface cubes in table_codes, in ascending order.
  task automatic list_sphere_codes();
    bit seen [256];
    int code;
    int x;
    int y;
    int z;
    for (int c = 0; c < 256; c++)
      seen[c] = 1'b0;
    for (int n = SLICE + SIDE + 1; n < VOXELS; n++) begin
      x = n % SIDE;
      y = (n / SIDE) % SIDE;
      z = n / SLICE;
      if (x == 0 || y == 0)
        continue;
      code = 0;
      for (int k = 0; k < 8; k++)
        code[k] = sphere_distance(x - 1 + (k & 1), y - 1 + ((k >> 1) & 1), z - 1 + (k >> 2)) < 0;
      seen[code] = 1'b1;
    end
    table_codes.delete();
    for (int c = 1; c < 255; c++)
      if (seen[c])
        table_codes.push_back(c);
  endtask

  task automatic load_entries();
    foreach (table_codes[i]) begin
      reg_write_word(REG_TABLE_ADDR, 32'(2 * table_codes[i]));
      reg_write_word(REG_TABLE_DATA, table_words[2 * table_codes[i]]);
      reg_write_word(REG_TABLE_DATA, table_words[2 * table_codes[i] + 1]);
    end
  endtask

  // Triangle 0 of every entry with its last two edges swapped, so that it comes out reversed
  task automatic load_reversed_table();
    logic [31:0] word;
    reg_write_word(REG_TABLE_ADDR, 32'h0);
    for (int w = 0; w < 512; w++) begin
      word = table_words[w];
      if (w % 2 == 0)
        word = {word[31:16], word[11:8], word[15:12], word[7:0]};
      reg_write_word(REG_TABLE_DATA, word);
    end
  endtask

  // PORT WATCH
  // voxel_ready of an idle core with ENABLE 1 is low exactly while BIST is requested or runs.
  always @(negedge clk) if (bist_port_watch) begin
    if (voxel_ready === 1'b0)
      bist_low_seen = 1'b1;
    else if (voxel_ready === 1'b1 && bist_low_seen && bist_end_edge < 0)
      bist_end_edge = edge_now;
  end

  always @(posedge reg_ack)
    if (table_ack_watch && table_ack_edge < 0 && reg_write === 1'b1 && reg_addr == REG_TABLE_DATA)
      table_ack_edge = edge_now;

  // CORE AND REGISTER RESETS
  task automatic wait_core_up(string label);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      polls = polls + 1;
    end while ((status[0] || status[2]) && polls < 100);
    if (status[0] || status[2])
      fatal($sformatf("%s: STATUS 0x%08h, core not up and configured after its reset", label, status));
  endtask

  task automatic reset_core_alone(string label);
    #1.1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    #7.0;
    rst_n = 1'b1;
    wait_core_up(label);
    epoch_first_block = block_count;
  endtask

  task automatic pulse_register_reset_cycles(int cycles);
    #1.1;
    rst_reg_n = 1'b0;
    repeat (cycles) @(posedge clk_reg);
    #7.0;
    rst_reg_n = 1'b1;
  endtask

  // Waits for every expected output, and reports and drops what has not come after a quiet
  // spell, so that a sweep goes on past a miss. The counts for the counters stand.
  task automatic wait_outputs(int quiet_limit, string label, output int missing);
    last_progress_edge = edge_now;
    while (!drained() && edge_now - last_progress_edge <= quiet_limit)
      @(posedge clk);
    missing = triangles_expected;
    if (!drained()) begin
      error($sformatf("%s: %0d vertices and %0d triangles missing, %0d lookups outstanding, %s", label,
                      expected_vertex.size(), triangles_expected, outstanding, source_state()));
      close_cubes();
      expected_vertex.delete();
      expected_vertex_block.delete();
      expected_vertex_index.delete();
      triangle_owner.delete();
      triangles_expected = 0;
    end
  endtask

  // HEADERS HELD AT THE VOXEL INPUT AGAINST BIST
  // A started BIST always ends, so one that shows no done within the limit has hung. The hang
  // is reported and cleared by a core reset, the only way out of it, and the next case runs.
  task automatic wait_bist_bounded(int from_edge, int limit, string label, output bit done);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      reg_read_word(REG_BIST_STATUS, data);
      reads = reads + 1;
    end while (!data[0] && edge_now - from_edge < limit);
    done = data[0];
    if (!done) begin
      error($sformatf("%s: BIST not done after %0d BIST_STATUS reads over %0d core cycles, voxel_ready %b, %s, %s %0d",
                      label, reads, edge_now - from_edge, voxel_ready, source_state(), "triangles missing",
                      triangles_expected));
      reset_core_alone(label);
    end
  endtask

  // Time from the request of a register write to the fall of voxel_ready on an idle core
  task automatic voxel_hold_latency(logic [7:0] address, logic [31:0] data, output real latency);
    real request_time;
    int waited;
    bit acked;
    logic [31:0] ignored;
    reg_start(1'b1, address, data);
    @(posedge reg_req);
    request_time = $realtime;
    waited = 0;
    do begin
      @(negedge clk);
      waited = waited + 1;
    end while (voxel_ready === 1'b1 && waited < 1000);
    if (voxel_ready !== 1'b0)
      fatal($sformatf("voxel_ready still high 1,000 cycles after a write of 0x%08h to register 0x%02h", data, address));
    latency = $realtime - period_ns / 2.0 - request_time;
    reg_finish(REG_TIMEOUT, acked, ignored);
    if (!acked)
      fatal($sformatf("no reg_ack for the write to register 0x%02h", address));
  endtask

  // Block A ends in a small sphere whose cubes wait behind a stalled triangle port, and blocks
  // without surface follow. BIST then meets a header taken at the port. In the parity case it
  // is block C's, which reuses A's parity. In the other two the bench holds B's header after
  // A's end and offers it for the last edge before the BIST start or ENABLE 0, sent at once,
  // lowers voxel_ready. The latency from the write's request to that fall is measured on the
  // idle core first.
  localparam int HELD_PARITY = 0;
  localparam int HELD_BLOCK_END = 1;
  localparam int HELD_DISABLED = 2;

  task automatic held_header_case(int kind, int release_delay);
    int first;
    int last;
    int start_edge;
    int release_edge;
    bit done;
    bit acked;
    logic [31:0] ignored;
    real latency;
    real request_time;
    logic [31:0] base;
    string label;
    if (kind == HELD_PARITY)
      label = "header held by parity";
    else if (kind == HELD_BLOCK_END)
      label = "BIST start at the block end";
    else
      label = "BIST start after ENABLE 0";
    label = $sformatf("%s, triangle port released %0d cycles after the BIST start", label, release_delay);
    base = 32'h00B0_0000 + 32'(block_count) * 32'h1000;
    configure(base, 1'b1);
    set_quiet_ports();
    latency_max = 4;
    if (kind == HELD_BLOCK_END) begin
      voxel_hold_latency(REG_BIST_CONTROL, 32'h1, latency);
      start_edge = edge_now;
      wait_bist(start_edge);
    end else if (kind == HELD_DISABLED) begin
      voxel_hold_latency(REG_CONTROL, 32'h0, latency);
      reg_write_word(REG_CONTROL, 32'h1);
      wait_configured();
    end
    sphere_x = 16.0;
    sphere_y = 16.0;
    sphere_z = 30.0;
    sphere_radius = 1.3;
    list_sphere_codes();
    load_entries();

    // Block A, its cubes held from its last slices on
    first = block_count;
    submit_block(FIELD_SPHERE, 28'h0B4_0000 + 28'(first), 1'b1);
    if (kind == HELD_PARITY) begin
      level_distance = 700;
      submit_block(FIELD_LEVEL, 28'h0B4_0000 + 28'(first + 1), 1'b0);
      level_distance = -700;
      submit_block(FIELD_LEVEL, 28'h0B4_0000 + 28'(first + 2), 1'b0);
    end
    wait_header(first, 20000);
    while (edge_now < block_header_edge[first] + 3800)
      @(posedge clk);
    set_pattern(PORT_TRIANGLE, 0, 0, 0, 0, 0);

    // The header that BIST meets
    if (kind == HELD_PARITY) begin
      last = block_count - 1;
      wait_header(last, 20000);
      wait_core(1500);
      $display("NOTE %s: BIST start with %s", label, source_state());
      reg_write_word(REG_BIST_CONTROL, 32'h1);
    end else begin
      wait_sent(first, 20000);
      if (kind == HELD_BLOCK_END)
        reg_start(1'b1, REG_BIST_CONTROL, 32'h1);
      else
        reg_start(1'b1, REG_CONTROL, 32'h0);
      @(posedge reg_req);
      request_time = $realtime;
      while ($realtime < request_time + latency - 2.5 * period_ns)
        @(posedge clk);
      level_distance = 700;
      submit_block(FIELD_LEVEL, 28'h0B4_0000 + 28'(first + 1), 1'b0);
      last = block_count - 1;
      reg_finish(REG_TIMEOUT, acked, ignored);
      if (!acked)
        fatal({label, ": no reg_ack for the write against the header"});
      wait_core(30);
      $display("NOTE %s: %s, voxel_ready %b", label, source_state(), voxel_ready);
      if (kind == HELD_DISABLED) begin
        wait_core(300);
        reg_write_word(REG_BIST_CONTROL, 32'h1);
      end
    end
    start_edge = edge_now;
    wait_core(release_delay);
    set_pattern(PORT_TRIANGLE, 100, 0, 0, 0, 0);
    release_edge = edge_now;

    // BIST ends, and the held block streams by itself
    wait_bist_bounded(release_edge, 8000, label, done);
    if (!done)
      return;
    $display("NOTE %s: BIST done %0d cycles after the release", label, edge_now - release_edge);
    wait_bist(start_edge);
    if (kind == HELD_DISABLED) begin
      reg_write_word(REG_CONTROL, 32'h1);
      wait_configured();
    end
    wait_sent(last, 20000);
    wait_drain(5000);
    expect_counters(label);
  endtask

  localparam int HELD_KINDS [3] = '{HELD_PARITY, HELD_BLOCK_END, HELD_DISABLED};
  localparam int HELD_RELEASES [3] = '{100, 500, 2000};

  task automatic run_bist_held_header();
    foreach (HELD_KINDS[i])
      held_header_case(HELD_KINDS[i], HELD_RELEASES[i]);
  endtask

  // TABLE LOAD AFTER A REGISTER RESET IN BIST
  // rst_reg_n alone leaves the core's BIST running, so the table writes made after it must
  // still wait for BIST to end. The first TABLE_DATA acknowledge is held against the rise of
  // voxel_ready at BIST's end, which leads done on the register side by a few register cycles.
  localparam int BIST_RESET_DELAYS [2] = '{10, 1200};
  localparam int BIST_RESET_WIDTHS [2] = '{2, 4};

  task automatic bist_reset_load(int step);
    logic [31:0] status;
    logic [31:0] base;
    int start_edge;
    int missing;
    string label;
    label = $sformatf("rst_reg_n for %0d register cycles %0d core cycles after the BIST start", BIST_RESET_WIDTHS[step],
                      BIST_RESET_DELAYS[step]);
    base = 32'h00C0_0000 + 32'(step) * 32'h0001_0000;
    bist_low_seen = 1'b0;
    bist_end_edge = -1;
    bist_port_watch = 1'b1;
    reg_write_word(REG_BIST_CONTROL, 32'h1);
    start_edge = edge_now;
    wait_core(BIST_RESET_DELAYS[step]);
    pulse_register_reset_cycles(BIST_RESET_WIDTHS[step]);

    // The host sets up the register side again and loads the table at once
    configure(base, 1'b1);
    table_ack_edge = -1;
    table_ack_watch = 1'b1;
    load_table();
    table_ack_watch = 1'b0;
    bist_port_watch = 1'b0;
    if (!bist_low_seen)
      error({label, ": voxel_ready never fell after the BIST start"});
    else if (bist_end_edge < 0)
      error({label, ": voxel_ready still low after the table load"});
    else if (table_ack_edge + 40 < bist_end_edge)
      error($sformatf("%s: first TABLE_DATA write acknowledged at core cycle %0d, BIST ended at core cycle %0d",
                      label, table_ack_edge, bist_end_edge));
    wait_bist(start_edge);

    // A sphere block shows every entry that BIST cleared after its write
    reg_read_word(REG_STATUS, status);
    submit_block(FIELD_SPHERE, 28'h0C5_0000 + 28'(step), 1'b1);
    wait_outputs(2000, label, missing);
    $display("NOTE %s: table writes from core cycle %0d, BIST end at %0d, %0d triangles missing, DROPPED %b", label,
             table_ack_edge, bist_end_edge, missing, status[1]);
    if (missing > 0 && !status[1])
      error($sformatf("%s: %0d triangles lost with DROPPED clear", label, missing));
  endtask

  task automatic run_bist_reg_reset();
    sphere_x = 16.0;
    sphere_y = 16.0;
    sphere_z = 16.0;
    sphere_radius = 6.3;
    configure(32'h00C0_0000, 1'b1);
    set_quiet_ports();
    latency_max = 4;
    foreach (BIST_RESET_DELAYS[i])
      bist_reset_load(i);
    expect_counters("after the register resets in BIST");
  endtask

  // TABLE WRITES AGAINST EACH RESET
  // Each reset alone is swept in steps of a third of a core cycle across the way of an odd
  // TABLE_DATA word into the case tables, from one cycle before the register edge that
  // acknowledges it to eleven cycles after. The table is first loaded with triangle 0 of
  // every entry reversed, and then loaded right in one pass that meets a reset at each swept
  // entry. The host recovers as the interface notes say and goes on without writing
  // TABLE_ADDR, so a sphere block shows any entry of the load lost, mixed or moved.
  localparam int SWEEP_CORE_RESET = 0;
  localparam int SWEEP_REGISTER_RESET = 1;

  task automatic write_entries(int first, int last);
    for (int entry = first; entry <= last; entry++) begin
      reg_write_word(REG_TABLE_DATA, table_words[2 * entry]);
      reg_write_word(REG_TABLE_DATA, table_words[2 * entry + 1]);
    end
  endtask

  task automatic table_reset_step(int kind, int entry, real offset, inout int dropped_count);
    real request_time;
    real ack_delay;
    bit acked;
    logic [31:0] data;
    logic [31:0] status;
    string label;
    label = $sformatf("%s %0.2f ns after the acknowledge edge of entry %0d", kind == SWEEP_CORE_RESET ? "rst_n" :
                      "rst_reg_n", offset, entry);

    // Even word, whose acknowledge times the odd one's
    reg_start(1'b1, REG_TABLE_DATA, table_words[2 * entry]);
    @(posedge reg_req);
    request_time = $realtime;
    @(posedge reg_ack);
    ack_delay = $realtime - request_time;
    reg_finish(REG_TIMEOUT, acked, data);

    // Odd word against the reset
    reg_start(1'b1, REG_TABLE_DATA, table_words[2 * entry + 1]);
    @(posedge reg_req);
    #(ack_delay + offset);
    if (kind == SWEEP_CORE_RESET)
      rst_n = 1'b0;
    else
      rst_reg_n = 1'b0;
    repeat (2) @(posedge clk_reg);
    #7.0;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;

    // A core reset keeps the register side. DROPPED covers the writes of the last four register
    // cycles, which can include the entry before, so both are written again.
    if (kind == SWEEP_CORE_RESET) begin
      reg_finish(REG_TIMEOUT, acked, data);
      if (!acked)
        fatal({label, ": no reg_ack for the odd table word"});
      wait_core_up(label);
      epoch_first_block = block_count;
      reg_read_word(REG_STATUS, status);
      if (status[1]) begin
        dropped_count = dropped_count + 1;
        reg_write_word(REG_STATUS, 32'h2);
        reg_write_word(REG_TABLE_ADDR, 32'(2 * entry - 2));
        write_entries(entry - 1, entry);
      end
      reg_expect(REG_TABLE_ADDR, 32'(2 * entry + 2), 32'hFFFF_FFFF, {label, ", TABLE_ADDR"});
    end

    // A register reset drops the access and the register side, so the entry is written again
    else begin
      configure(core_vertex_base, 1'b1);
      reg_expect(REG_STATUS, 32'h0, 32'h0000_0002, {label, ", DROPPED"});
      reg_expect(REG_TABLE_ADDR, 32'h0, 32'hFFFF_FFFF, {label, ", TABLE_ADDR"});
      reg_write_word(REG_TABLE_ADDR, 32'(2 * entry));
      reg_write_word(REG_TABLE_DATA, table_words[2 * entry]);
      reg_write_word(REG_TABLE_DATA, table_words[2 * entry + 1]);
    end
  endtask

  task automatic table_reset_sweep(int kind);
    int last;
    int dropped_count;
    int missing;
    string label;
    label = kind == SWEEP_CORE_RESET ? "rst_n sweep" : "rst_reg_n sweep";
    dropped_count = 0;
    load_reversed_table();
    reg_write_word(REG_TABLE_ADDR, 32'h0);
    write_entries(0, sweep_entries[0] - 1);
    foreach (sweep_entries[p]) begin
      last = p + 1 < sweep_entries.size() ? sweep_entries[p + 1] - 1 : 255;
      table_reset_step(kind, sweep_entries[p], period_ns * real'(p - 3) / 3.0, dropped_count);
      write_entries(sweep_entries[p] + 1, last);
    end
    $display("NOTE %s: %0d resets, DROPPED set by %0d", label, sweep_entries.size(), dropped_count);

    // Every entry that the sphere uses
    submit_block(FIELD_SPHERE, 28'h0C7_0000 + 28'(kind), 1'b1);
    wait_outputs(2000, label, missing);
    expect_counters(label);
  endtask

  task automatic run_table_reset_sweep();
    sphere_x = 16.0;
    sphere_y = 16.0;
    sphere_z = 16.0;
    sphere_radius = 6.3;
    list_sphere_codes();

    // Every other used entry whose predecessor is used too, so that a write mixed with the
    // entry before it shows
    sweep_entries.delete();
    foreach (table_codes[i])
      if (i > 0 && table_codes[i - 1] == table_codes[i] - 1 && (sweep_entries.size() == 0 ||
          sweep_entries[$] < table_codes[i - 1]))
        sweep_entries.push_back(table_codes[i]);
    configure(32'h00D0_0000, 1'b1);
    set_quiet_ports();
    latency_max = 4;
    table_reset_sweep(SWEEP_CORE_RESET);
    table_reset_sweep(SWEEP_REGISTER_RESET);
  endtask

  // CUT BLOCKS
  // A header cuts block A after each of these distance beats, and block B
  // follows at once. The z = 1 slice holds beats 136 to 272, where the cubes
  // ask for z = 0 face edges, and both blocks have random signs in z = 0 and
  // z = 1 there. The other cuts come right after the header and in the z = 0
  // and z = 2 slices.
  localparam int CUT_BEATS [5] = '{145, 217, 0, 70, 290};

  task automatic run_cut_slice();
    logic [31:0] base;
    int kind;
    int slot;
    load_table();
    set_quiet_ports();
    latency_min = 1;
    latency_max = 12;
    foreach (CUT_BEATS[i]) begin
      kind = CUT_BEATS[i] > 136 && CUT_BEATS[i] <= 272 ? FIELD_SIGNS : FIELD_RANDOM;
      base = 32'h0200_0000 * 32'(i + 1);
      configure(base, 1'b1);
      slot = block_count;
      noise_seed = 2 * i + 16 * seed;
      submit_cut_block(kind, 28'h0C5_0000 + 28'(2 * i), 1'b1, CUT_BEATS[i]);

      // B takes a base of its own, so that the triangles of A stand apart.
      // A pauses after a few beats while the base goes in, by which time its
      // header has passed the vertex counter.
      wait_header(slot, 2000);
      while (source_queue.size() > 0 && source_queue[0] == slot && source_beat < 24)
        @(posedge clk);
      set_pattern(PORT_VOXEL, 0, 0, 0, 0, 0);
      wait_core(50);
      configure(base + 32'h0100_0000, 1'b1);
      noise_seed = 2 * i + 1 + 16 * seed;
      submit_block(kind, 28'h0C5_0001 + 28'(2 * i), 1'b1);
      if (CUT_BEATS[i] == 0)
        $display("NOTE block %0d cut by the next header at once, block %0d follows", slot, slot + 1);
      else
        $display("NOTE block %0d cut after %0d distance beats, in its z = %0d slice, block %0d follows", slot,
                 CUT_BEATS[i], (8 * CUT_BEATS[i] - 1) / SLICE, slot + 1);
      set_pattern(PORT_VOXEL, 100, 0, 0, 0, 0);
      wait_drain(2000);
    end
    reg_expect(REG_BLOCKS, 32'(block_count - abandoned_slots.size()), 32'hFFFF_FFFF, "BLOCKS after the cut blocks");
  endtask

  // REPLY DEADLINE
  // Random fields with triangle port stalls that end on the edge of a reply
  // whose face edge another cube reads from the cache, with eight replies
  // taken in the stall before it. The port is ready from the next edge on.
  task automatic run_reply_deadline();
    load_table();
    configure(32'h0310_0000, 1'b1);
    set_quiet_ports();
    latency_min = 1;
    latency_max = 12;
    stall_at_reply = 1'b1;
    reply_stall_least = 2;
    reply_stall_most = 60;
    reply_stall_ahead = 8;
    for (int b = 0; b < 3; b++) begin
      noise_seed = 8 * seed + b;
      submit_block(FIELD_RANDOM, 28'h0D1_0001 + 28'(b), b == 0);
      mark_followed(block_count - 1);
    end
    wait_drain(5000);
  endtask

  // ACCESSES AFTER A REGISTER RESET
  // rst_reg_n alone while blocks stream, after a passing BIST and a table load, at the run's
  // core clock and at five times the register clock. After each release one access is
  // raised 2 ns after the k-th clk_reg edge, and its acknowledge edge and data are checked.
  localparam real ACCESS_PERIOD_SLOW = 8.0;
  localparam int ACCESS_KINDS = 9;
  localparam bit ACCESS_WRITE [ACCESS_KINDS] = '{0, 0, 0, 0, 0, 0, 1, 1, 1};
  localparam logic [7:0] ACCESS_ADDRESS [ACCESS_KINDS] = '{REG_STATUS, REG_ID, REG_CONTROL, REG_TABLE_ADDR,
                                                           REG_VERTEX_BASE, REG_BIST_STATUS, REG_CONTROL,
                                                           REG_TABLE_ADDR, REG_STATUS};
  localparam logic [31:0] ACCESS_DATA [ACCESS_KINDS] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h1, 32'h1A5,
                                                         32'h2};
  localparam logic [31:0] ACCESS_EXPECTED [ACCESS_KINDS] = '{32'h8, ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h1, 32'h0, 32'h0,
                                                             32'h0};
  localparam string ACCESS_NAME [ACCESS_KINDS] = '{"STATUS read", "ID read", "CONTROL read", "TABLE_ADDR read",
                                                   "VERTEX_BASE read", "BIST_STATUS read", "CONTROL write",
                                                   "TABLE_ADDR write", "STATUS write"};

  int access_resets;

  // Returns the clk_reg edge after the release that the acknowledge follows, or -1.
  task automatic access_after_reset(int kind, int k, string label, output int ack_edge);
    logic [31:0] data;
    int first_edge;
    int latest;
    int width;
    bit acked;
    width = 2 + access_resets % 3;
    access_resets = access_resets + 1;
    @(posedge clk_reg);
    #1.1;
    rst_reg_n = 1'b0;
    repeat (width) @(posedge clk_reg);
    #2.0;
    rst_reg_n = 1'b1;
    repeat (k) @(posedge clk_reg);
    #2.0;
    reg_done = 1'b0;
    reg_write = ACCESS_WRITE[kind];
    reg_addr = ACCESS_ADDRESS[kind];
    reg_wdata = ACCESS_DATA[kind];
    reg_req = 1'b1;

    // Acknowledge edge
    ack_edge = -1;
    for (int e = k + 1; e <= k + 20 && ack_edge < 0; e++) begin
      @(posedge clk_reg);
      #1.0;
      if (reg_ack === 1'b1) begin
        ack_edge = e;
        data = reg_rdata;
      end
    end
    reg_finish(REG_TIMEOUT, acked, data);
    if (ack_edge < 0) begin
      error($sformatf("%s: %s raised after edge %0d after the release never acknowledged", label, ACCESS_NAME[kind],
                      k));
      return;
    end

    // An access the Resets table serves is acknowledged in the second cycle. One raised
    // earlier is held, and is served no later than one raised at that table's edge.
    first_edge = ACCESS_ADDRESS[kind] == REG_ID || (ACCESS_ADDRESS[kind] == REG_STATUS && !ACCESS_WRITE[kind]) ? 3 : 4;
    latest = k >= first_edge ? k + 2 : first_edge + 2;
    if (ack_edge < k + 2 || ack_edge > latest)
      error($sformatf("%s: %s raised after edge %0d after the release acknowledged after edge %0d, expected %s",
                      label, ACCESS_NAME[kind], k, ack_edge, k >= first_edge ? $sformatf("edge %0d", latest) :
                      $sformatf("edges %0d to %0d", k + 2, latest)));
    if (!ACCESS_WRITE[kind] && data !== ACCESS_EXPECTED[kind])
      error($sformatf("%s: %s raised after edge %0d after the release reads 0x%08h, expected 0x%08h", label,
                      ACCESS_NAME[kind], k, data, ACCESS_EXPECTED[kind]));

    // Writes take effect
    if (ACCESS_WRITE[kind] && ACCESS_ADDRESS[kind] != REG_STATUS) begin
      reg_expect(ACCESS_ADDRESS[kind], ACCESS_DATA[kind], 32'hFFFF_FFFF, {label, " ", ACCESS_NAME[kind]});
      if (ACCESS_ADDRESS[kind] == REG_CONTROL)
        wait_configured();
    end
  endtask

  task automatic access_sweep(real period, int blocks_most);
    int ack_edge;
    string label;
    string edges;
    period_ns = period;
    wait_core(20);
    label = $sformatf("clk %0.2f ns", period_ns);
    for (int kind = 0; kind < ACCESS_KINDS; kind++) begin
      edges = "";
      for (int k = 1; k <= 7; k++) begin
        if (source_queue.size() < 2 && block_count < blocks_most)
          submit_block(FIELD_FOLD, 28'h0A5_0000 + 28'(block_count), 1'b0);
        if (source_queue.size() == 0)
          error($sformatf("%s: the core stopped streaming before the %s sweep", label, ACCESS_NAME[kind]));
        access_after_reset(kind, k, label, ack_edge);
        edges = {edges, $sformatf(" %0d", ack_edge)};
      end
      $display("NOTE %s, %s raised after edges 1 to 7 after rst_reg_n, acknowledged after edges%s", label,
               ACCESS_NAME[kind], edges);
    end
  endtask

  task automatic run_reg_reset_access();
    real run_period;
    int start_edge;
    int blocks_most;
    run_period = period_ns;
    access_resets = 0;

    // BIST, table and configuration
    configure(32'h0, 1'b1);
    set_quiet_ports();
    latency_max = 4;
    reg_write_word(REG_BIST_CONTROL, 32'h1);
    start_edge = edge_now;
    wait_bist(start_edge);
    load_table();
    restore_case_table();
    reg_expect(REG_BIST_STATUS, 32'h1, 32'hFFFF_FFFF, "BIST_STATUS before the register resets");

    // A served access outside any reset, for the count of cycles
    @(posedge clk_reg);
    #2.0;
    reg_done = 1'b0;
    reg_write = 1'b0;
    reg_addr = REG_STATUS;
    reg_req = 1'b1;
    repeat (2) @(posedge clk_reg);
    #1.0;
    if (reg_ack !== 1'b1)
      error("STATUS read not acknowledged in the second cycle");
    wait (reg_done);

    // Blocks stream through both sweeps
    blocks_most = block_count + 8;
    submit_block(FIELD_FOLD, 28'h0A5_0000 + 28'(block_count), 1'b1);
    submit_block(FIELD_FOLD, 28'h0A5_0000 + 28'(block_count), 1'b0);
    wait_header(block_count - 2, 2000);
    access_sweep(run_period, blocks_most);
    access_sweep(ACCESS_PERIOD_SLOW, blocks_most);
    period_ns = run_period;
    configure(32'h0, 1'b1);
    wait_drain(5000);
    expect_counters("after the register resets against streaming");
  endtask

  // CUBES THAT AN ASKER'S REPLY COMPLETES
  // In the z = 0 and z = 1 layers, cube (3j+1, 2m, 1) asks last for its edge 5 and has four
  // or five triangles, and cube (3j+2, 2m, 1) has five, reads that edge as its edge 4 and
  // asks for nothing, so the asker's reply completes nine or ten triangles. The other signs
  // of the layers are random, and every distance above them is positive.
  localparam int PAIR_ROWS = 16;
  localparam int PAIR_COLUMNS = 11;

  int pair_asker [$];
  int pair_follower [$];
  edge_key_t pair_key [$];

  // Code of cube (x, y, 1) of the pair layers
  function automatic int layer_code(int x, int y);
    int code;
    code = 0;
    for (int k = 0; k < 8; k++)
      code[k] = follower_inside[x - 1 + (k & 1)][y - 1 + ((k >> 1) & 1)][k >> 2];
    return code;
  endfunction

  // A cube of the z = 1 slice asks, in edge order, for the crossing face edges that no
  // earlier cube of the slice shares. For the asker these are edges 1 and 5, and at x = 1
  // also 4, 6 and 10 in the x = 0 face. The follower's edge 0 is asked for by the cube
  // before it in y, and its edge 4 is the asker's edge 5.
  function automatic bit pair_fits(int j, int m);
    int asker_code;
    int follower_code;
    asker_code = layer_code(3 * j + 1, 2 * m);
    follower_code = layer_code(3 * j + 2, 2 * m);
    if (case_entry[asker_code][3:0] < 4 || case_entry[follower_code][3:0] != 5)
      return 1'b0;
    if (!edge_crosses(asker_code, 5) || edge_crosses(follower_code, 1) || edge_crosses(follower_code, 5))
      return 1'b0;
    if (j == 0 && (edge_crosses(asker_code, 6) || edge_crosses(asker_code, 10)))
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic choose_pair_signs();
    int tries;
    for (int x = 0; x < SIDE; x++)
      for (int y = 0; y < SIDE; y++)
        for (int z = 0; z < 2; z++)
          follower_inside[x][y][z] = field_random() % 2;
    for (int m = 1; m <= PAIR_ROWS; m++)
      for (int j = 0; j < PAIR_COLUMNS; j++) begin
        tries = 0;
        do begin
          for (int n = 0; n < 12; n++)
            follower_inside[3 * j + n % 3][2 * m - 1 + (n / 3) % 2][n / 6] = field_random() % 2;
          tries = tries + 1;
        end while (!pair_fits(j, m) && tries < 100000);
        if (!pair_fits(j, m))
          fatal($sformatf("no signs found for the asker (%0d,%0d,1)", 3 * j + 1, 2 * m));
      end
  endtask

  // Submits a pair block and lists its pairs
  task automatic submit_pair_block();
    int slot;
    slot = block_count;
    latency_order_base = request_word.size();
    submit_block(FIELD_FOLLOWERS, 28'h0F5_0000 + 28'(slot), 1'b1);
    for (int m = 1; m <= PAIR_ROWS; m++)
      for (int j = 0; j < PAIR_COLUMNS; j++) begin
        pair_asker.push_back(cube_number(slot, 3 * j + 1, 2 * m, 1));
        pair_follower.push_back(cube_number(slot, 3 * j + 2, 2 * m, 1));
        pair_key.push_back(face_key(block_tag[slot], 3 * j + 1, 2 * m, 0, 1));
      end
  endtask

  // Checks the pairs of a drained block and returns each asker's reply edge, or -1
  task automatic check_pairs(int first_pair, int first_request, output int reply_at [$], output int checked,
                             output int stalled);
    int index [int];
    int seq;
    int reply;
    int cube;
    int last;
    bit ready_after;
    string beats;
    foreach (cube_position[c])
      index[cube_position[c]] = c;
    reply_at.delete();
    checked = 0;
    stalled = 0;
    for (int p = first_pair; p < first_pair + PAIR_ROWS * PAIR_COLUMNS; p++) begin
      seq = -1;
      for (int r = first_request; r < request_word.size() && seq < 0; r++)
        if (request_word[r] == pair_key[p])
          seq = r;
      if (seq < 0 || !index.exists(pair_asker[p]) || !index.exists(pair_follower[p])) begin
        error($sformatf("%s asked for %s in no request, or a cube of the pair never parked", cube_name(pair_asker[p]),
                        edge_name(pair_key[p])));
        reply_at.push_back(-1);
        continue;
      end
      reply = reply_edge[seq];
      reply_at.push_back(reply);
      ready_after = 1'b1;
      for (int e = reply + 1; e <= reply + 5; e++)
        if (e >= triangle_ready_at.size() || !triangle_ready_at[e])
          ready_after = 1'b0;
      if (!ready_after)
        continue;
      checked = checked + 1;
      if (!triangle_ready_at[reply])
        stalled = stalled + 1;
      for (int k = 0; k < 2; k++) begin
        cube = k == 0 ? pair_asker[p] : pair_follower[p];
        last = cube_last_edge[index[cube]];
        if (last > reply + 5) begin
          beats = "";
          for (int e = reply + 1; e <= last; e++)
            beats = {beats, $sformatf(", R+%0d%s", e - reply, beat_cubes.exists(e) ? beat_cubes[e] : " none")};
          error($sformatf("%s, completed by the reply to request %0d of the asker %s at edge R = %0d, %s: %s%s",
                          cube_name(cube), seq, cube_name(pair_asker[p]), reply, stall_text(reply),
                          $sformatf("last triangle at R+%0d", last - reply), $sformatf(" (triangles%s)", beats)));
        end
      end
    end
  endtask

  function automatic string stall_text(int edge_number);
    int length;
    length = 0;
    while (edge_number - length > 0 && !triangle_ready_at[edge_number - length])
      length = length + 1;
    if (length == 0)
      return "triangle_ready high on R";
    return $sformatf("triangle_ready low on R-%0d to R", length - 1);
  endfunction

  task automatic run_reply_followers();
    int reference;
    int replay;
    int first_request;
    int first_pair;
    int reference_replies [$];
    int replay_replies [$];
    int reference_request;
    int reference_edge [$];
    int pair_request [$];
    int planned [$];
    int planned_edge [$];
    int next_pair;
    int predicted;
    int taken;
    int shift;
    int last;
    int exact;
    int checked;
    int stalled;
    load_table();
    configure(32'h0320_0000, 1'b1);
    set_quiet_ports();
    latency_min = 1;
    latency_max = 2;
    latency_by_order = 1'b1;
    beat_watch = 1'b1;
    choose_pair_signs();
    pair_asker.delete();
    pair_follower.delete();
    pair_key.delete();

    // Reference block with the triangle port always ready
    reference = block_count;
    reference_request = request_word.size();
    submit_pair_block();
    wait_drain(5000);
    check_pairs(0, reference_request, reference_replies, checked, stalled);
    $display("NOTE pair block %0d, triangle port ready: %0d pairs checked", reference, checked);

    // The same block again, with the port low from R - 5 to R around every asker's reply
    // that leaves room for it. R is the reply's edge in the reference block, moved by
    // as much as the last reply taken in this block came later than there.
    replay = block_count;
    first_request = request_word.size();
    first_pair = pair_asker.size();
    for (int r = reference_request; r < first_request; r++)
      reference_edge.push_back(reply_edge[r] - block_header_edge[reference]);
    for (int p = 0; p < first_pair; p++) begin
      pair_request.push_back(-1);
      for (int r = reference_request; r < first_request; r++)
        if (request_word[r] == pair_key[p])
          pair_request[p] = r - reference_request;
    end
    submit_pair_block();
    wait_header(replay, 2000);
    last = -100;
    taken = 0;
    shift = 0;
    next_pair = 0;
    while (next_pair < first_pair) begin
      @(negedge clk);
      while (first_request + taken < request_word.size() && reply_edge[first_request + taken] >= 0) begin
        shift = reply_edge[first_request + taken] - block_header_edge[replay] - reference_edge[taken];
        taken = taken + 1;
      end
      while (next_pair < first_pair) begin
        predicted = pair_request[next_pair] < 0 ? -1 : block_header_edge[replay] +
                    reference_edge[pair_request[next_pair]] + shift;
        if (predicted < last + 12 || predicted - 5 < edge_now + 2)
          next_pair = next_pair + 1;
        else begin
          if (predicted - 5 == edge_now + 2) begin
            stall_plan.push_back(predicted);
            planned.push_back(next_pair);
            planned_edge.push_back(predicted);
            last = predicted;
            next_pair = next_pair + 1;
          end
          break;
        end
      end
    end
    wait_drain(5000);
    check_pairs(first_pair, first_request, replay_replies, checked, stalled);
    exact = 0;
    foreach (planned[i])
      if (replay_replies[planned[i]] == planned_edge[i])
        exact = exact + 1;
    // A block may refuse a reply while the port stalls, so a stall need not end on one.
    $display("NOTE pair block %0d: %0d of %0d planned stalls ended on the asker's reply, %0d pairs checked, %0d %s",
             replay, exact, planned.size(), checked, stalled, "of them with triangle_ready low on the reply's edge");
    if (planned.size() == 0)
      error("no triangle port stall planned around an asker's reply");
    latency_by_order = 1'b0;
    beat_watch = 1'b0;
    beat_cubes.delete();
    stall_plan.delete();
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
    $display("NOTE completed cubes checked %0d (%0d by another cube's request), worst %0d cycles, %0d not checked",
             completed_cubes, completed_followers, completed_worst, completed_skipped);
    if (abandoned_slots.size() > 0)
      $display("NOTE from abandoned blocks: %0d vertices, %0d triangles, %0d lookup requests", abandoned_vertices,
               abandoned_triangles, abandoned_requests);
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
    reply_stall_least = 12;
    reply_stall_most = 24;
    reply_stall_ahead = 0;
    reply_stall_target = -1;
    reply_refused = 0;
    completed_cubes = 0;
    completed_followers = 0;
    completed_worst = 0;
    completed_skipped = 0;
    plan_beats = BEATS;
    abandoned_vertices = 0;
    abandoned_triangles = 0;
    abandoned_requests = 0;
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
      "fold": run_fold();
      "random": run_random();
      "dense": run_dense();
      "face_heavy": begin
        run_face_heavy();
        next_scenario();
        run_cut_slice();
        next_scenario();
        run_reply_followers();
      end
      "backpressure": begin
        run_backpressure();
        next_scenario();
        run_reply_deadline();
      end
      "reset_core": run_reset_core();
      "reset_reg": begin
        run_reset_reg();
        next_scenario();
        run_bist_reg_reset();
        next_scenario();
        run_reg_reset_access();
      end
      "registers": begin
        run_registers();
        next_scenario();
        run_table_reset_sweep();
      end
      "bist": run_bist();
      "parity_hold": begin
        run_parity_hold();
        next_scenario();
        run_bist_held_header();
      end
      "bist_held_header": run_bist_held_header();
      "bist_reg_reset": run_bist_reg_reset();
      "table_reset_sweep": run_table_reset_sweep();
      "cut_slice": run_cut_slice();
      "reply_deadline": run_reply_deadline();
      "reg_reset_access": run_reg_reset_access();
      "reply_followers": run_reply_followers();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
