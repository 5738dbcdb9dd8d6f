// Marching-cubes mesh extractor, top level.
module capua_mc #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         rst_n,
  input  logic         rst_reg_n,

  // Voxel stream
  input  logic         voxel_valid,
  output logic         voxel_ready,
  input  logic         voxel_first,
  input  logic [127:0] voxel_data,

  // Vertex stream
  output logic         vertex_valid,
  input  logic         vertex_ready,
  output logic [7:0]   vertex_keep,
  output logic [511:0] vertex_data,

  // Triangle stream
  output logic         triangle_valid,
  input  logic         triangle_ready,
  output logic [3:0]   triangle_keep,
  output logic [383:0] triangle_data,

  // Face-edge lookups
  output logic         lookup_req_valid,
  input  logic         lookup_req_ready,
  output logic [47:0]  lookup_req_data,
  input  logic         lookup_rsp_valid,
  output logic         lookup_rsp_ready,
  input  logic [31:0]  lookup_rsp_data,

  // Register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int EMIT_LANES = LANES / 2;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ======================================================================
  // CLOCKS AND RESETS
  // ======================================================================

  logic core_rst_n;
  logic reg_rst_n;
  logic gate_open;

  // Clock gates are held open in test and through a core reset, so that every
  // gated register sees clock edges while the reset is asserted.
  assign gate_open = test_mode | scan_en | ~core_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  // One release register per unit keeps each reset net inside its unit, so
  // that recovery is met at every register. All units leave reset together.
  localparam int RST_REG_BLOCK      = 0;
  localparam int RST_MBIST          = 1;
  localparam int RST_VOXEL_INPUT    = 2;
  localparam int RST_SLICE_STORE    = 3;
  localparam int RST_VOXEL_LANE     = 4;
  localparam int RST_VERTEX_COUNTER = RST_VOXEL_LANE + LANES;
  localparam int RST_CROSSING       = RST_VERTEX_COUNTER + 1;
  localparam int RST_DIVIDER        = RST_CROSSING + 1;
  localparam int RST_VERTEX_OUTPUT  = RST_DIVIDER + LANES;
  localparam int RST_EDGE_CACHE     = RST_VERTEX_OUTPUT + 1;
  localparam int RST_ASSEMBLER      = RST_EDGE_CACHE + 1;
  localparam int RST_COMPACTOR      = RST_ASSEMBLER + 1;
  localparam int RST_EMIT_LANE      = RST_COMPACTOR + 1;
  localparam int RST_TABLE          = RST_EMIT_LANE + EMIT_LANES;
  localparam int RST_LOOKUP         = RST_TABLE + 4;
  localparam int RST_TRIANGLE       = RST_LOOKUP + 1;
  localparam int RESET_STAGES       = RST_TRIANGLE + 1;

  logic [RESET_STAGES-1:0] unit_rst_n;

  for (genvar i = 0; i < RESET_STAGES; i++) begin : g_reset_stage
    reset_stage u_reset_stage (
      .clk         (clk),
      .rst_async_n (rst_n),
      .test_mode   (test_mode),
      .release_n   (core_rst_n),
      .rst_n       (unit_rst_n[i])
    );
  end

  reset_sync u_reg_reset (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .test_mode   (test_mode),
    .rst_n       (reg_rst_n)
  );

  // ======================================================================
  // CONTROL
  // ======================================================================

  logic        cfg_valid;
  logic        cfg_enable;
  logic [31:0] cfg_vertex_base;
  logic        table_wr_valid;
  logic [7:0]  table_wr_entry;
  logic [63:0] table_wr_data;
  logic [31:0] blocks_finished;
  logic [31:0] vertices_numbered;
  logic [31:0] triangles_sent;
  logic [31:0] lookups_sent;

  logic        bist_start;
  logic        bist_active;
  logic        bist_en;
  logic        bist_wr;
  logic        bist_rd;
  logic [7:0]  bist_addr;
  logic        bist_value;
  logic        bist_clear;
  logic [23:0] macro_fail;      // bit i is macro number i
  logic        bist_done;
  logic        bist_fail;
  logic [4:0]  bist_first_fail;

  logic        advance;
  logic        input_idle;
  logic [1:0]  parity_busy;

  reg_block u_reg_block (
    .clk_reg         (clk_reg),
    .rst_reg_n       (reg_rst_n),
    .clk             (clk),
    .rst_n           (unit_rst_n[RST_REG_BLOCK]),
    .rst_async_n     (rst_n),
    .rst_reg_async_n (rst_reg_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_vertex_base (cfg_vertex_base),
    .table_wr_valid  (table_wr_valid),
    .table_wr_entry  (table_wr_entry),
    .table_wr_data   (table_wr_data),
    .bist_start      (bist_start),
    .bist_active     (bist_active),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_first_fail (bist_first_fail),
    .blocks_count    (blocks_finished),
    .vertices_count  (vertices_numbered),
    .triangles_count (triangles_sent),
    .lookups_count   (lookups_sent)
  );

  mbist_controller u_mbist_controller (
    .clk             (clk),
    .rst_n           (unit_rst_n[RST_MBIST]),
    .test_enable     (gate_open),
    .bist_start      (bist_start),
    .pipeline_idle   (input_idle && parity_busy == 2'b00),
    .advance         (advance),
    .bist_active     (bist_active),
    .bist_en         (bist_en),
    .bist_wr         (bist_wr),
    .bist_rd         (bist_rd),
    .bist_addr       (bist_addr),
    .bist_value      (bist_value),
    .bist_clear      (bist_clear),
    .macro_fail      (macro_fail),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_first_fail (bist_first_fail)
  );

  // ======================================================================
  // FRONT: VOXELS TO VERTICES
  // ======================================================================

  logic                         crossing_room;
  logic                         cube_room;

  logic                         beat_valid;
  logic                         beat_header;
  logic [12:0]                  beat_num;
  logic                         beat_parity;
  logic [127:0]                 beat_data;
  logic [7:0]                   beat_lane_valid;
  logic [7:0][5:0]              beat_x;
  logic [7:0][5:0]              beat_y;
  logic [7:0][5:0]              beat_z;
  logic [27:0]                  beat_tag;
  logic                         beat_new_frame;

  voxel_input u_voxel_input (
    .clk             (clk),
    .rst_n           (unit_rst_n[RST_VOXEL_INPUT]),
    .voxel_valid     (voxel_valid),
    .voxel_ready     (voxel_ready),
    .voxel_first     (voxel_first),
    .voxel_data      (voxel_data),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .bist_active     (bist_active),
    .parity_busy     (parity_busy),
    .crossing_room   (crossing_room),
    .cube_room       (cube_room),
    .advance         (advance),
    .input_idle      (input_idle),
    .blocks_finished (blocks_finished),
    .beat_valid      (beat_valid),
    .beat_header     (beat_header),
    .beat_num        (beat_num),
    .beat_parity     (beat_parity),
    .beat_data       (beat_data),
    .beat_lane_valid (beat_lane_valid),
    .beat_x          (beat_x),
    .beat_y          (beat_y),
    .beat_z          (beat_z),
    .beat_tag        (beat_tag),
    .beat_new_frame  (beat_new_frame)
  );

  // SLICE STORE
  logic                         store_valid;
  logic                         store_header;
  logic [12:0]                  store_num;
  logic                         store_parity;
  logic [27:0]                  store_tag;
  logic                         store_new_frame;
  logic [7:0]                   store_lane_valid;
  logic [7:0][5:0]              store_x;
  logic [7:0][5:0]              store_y;
  logic [7:0][5:0]              store_z;
  logic [7:0][15:0]             d_cur;
  logic [7:0][15:0]             d_row;
  logic [7:0][15:0]             d_slice;
  logic [7:0]                   s_corner;
  logic [7:0][15:0]             prev_cur;
  logic [7:0][15:0]             prev_row;
  logic [7:0][15:0]             prev_slice;
  logic [7:0]                   prev_corner;

  slice_store u_slice_store (
    .clk              (clk),
    .rst_n            (unit_rst_n[RST_SLICE_STORE]),
    .advance          (advance),
    .beat_valid       (beat_valid),
    .beat_header      (beat_header),
    .beat_num         (beat_num),
    .beat_parity      (beat_parity),
    .beat_data        (beat_data),
    .beat_lane_valid  (beat_lane_valid),
    .beat_x           (beat_x),
    .beat_y           (beat_y),
    .beat_z           (beat_z),
    .beat_tag         (beat_tag),
    .beat_new_frame   (beat_new_frame),
    .store_valid      (store_valid),
    .store_header     (store_header),
    .store_num        (store_num),
    .store_parity     (store_parity),
    .store_tag        (store_tag),
    .store_new_frame  (store_new_frame),
    .store_lane_valid (store_lane_valid),
    .store_x          (store_x),
    .store_y          (store_y),
    .store_z          (store_z),
    .d_cur            (d_cur),
    .d_row            (d_row),
    .d_slice          (d_slice),
    .s_corner         (s_corner),
    .prev_cur         (prev_cur),
    .prev_row         (prev_row),
    .prev_slice       (prev_slice),
    .prev_corner      (prev_corner),
    .bist_en          (bist_en),
    .bist_wr          (bist_wr),
    .bist_rd          (bist_rd),
    .bist_addr        (bist_addr),
    .bist_value       (bist_value),
    .bist_clear       (bist_clear),
    .bist_fail        (macro_fail[3:0])
  );

  // VOXEL LANES
  logic [7:0]                   lane_valid;
  logic [7:0][5:0]              lane_x;
  logic [7:0][5:0]              lane_y;
  logic [7:0][5:0]              lane_z;
  logic [7:0][7:0]              lane_code;
  logic [7:0][2:0]              lane_cross;
  logic [7:0][15:0]             lane_d0;
  logic [7:0][2:0][15:0]        lane_d1;

  for (genvar i = 0; i < LANES; i++) begin : g_voxel_lane
    voxel_lane u_voxel_lane (
      .clk         (clk),
      .rst_n       (unit_rst_n[RST_VOXEL_LANE + i]),
      .advance     (advance),
      .in_valid    (store_lane_valid[i]),
      .in_x        (store_x[i]),
      .in_y        (store_y[i]),
      .in_z        (store_z[i]),
      .d_cur       (d_cur[i]),
      .d_row       (d_row[i]),
      .d_slice     (d_slice[i]),
      .s_corner    (s_corner[i]),
      .prev_cur    (prev_cur[i]),
      .prev_row    (prev_row[i]),
      .prev_slice  (prev_slice[i]),
      .prev_corner (prev_corner[i]),
      .lane_valid  (lane_valid[i]),
      .lane_x      (lane_x[i]),
      .lane_y      (lane_y[i]),
      .lane_z      (lane_z[i]),
      .lane_code   (lane_code[i]),
      .lane_cross  (lane_cross[i]),
      .lane_d0     (lane_d0[i]),
      .lane_d1     (lane_d1[i])
    );
  end

  // VERTEX NUMBERING
  logic                         counted_valid;
  logic                         counted_header;
  logic [12:0]                  counted_num;
  logic                         counted_parity;
  logic [7:0]                   counted_lane_valid;
  logic [7:0][5:0]              counted_x;
  logic [7:0][5:0]              counted_y;
  logic [7:0][5:0]              counted_z;
  logic [7:0][7:0]              counted_code;
  logic [7:0][2:0]              counted_cross;
  logic [7:0][2:0][16:0]        counted_index;
  logic [1:0][31:0]             block_base;
  logic [1:0][27:0]             block_tag;

  vertex_counter u_vertex_counter (
    .clk                (clk),
    .rst_n              (unit_rst_n[RST_VERTEX_COUNTER]),
    .advance            (advance),
    .cfg_vertex_base    (cfg_vertex_base),
    .store_valid        (store_valid),
    .store_header       (store_header),
    .store_num          (store_num),
    .store_parity       (store_parity),
    .store_tag          (store_tag),
    .store_new_frame    (store_new_frame),
    .lane_valid         (lane_valid),
    .lane_x             (lane_x),
    .lane_y             (lane_y),
    .lane_z             (lane_z),
    .lane_code          (lane_code),
    .lane_cross         (lane_cross),
    .counted_valid      (counted_valid),
    .counted_header     (counted_header),
    .counted_num        (counted_num),
    .counted_parity     (counted_parity),
    .counted_lane_valid (counted_lane_valid),
    .counted_x          (counted_x),
    .counted_y          (counted_y),
    .counted_z          (counted_z),
    .counted_code       (counted_code),
    .counted_cross      (counted_cross),
    .counted_index      (counted_index),
    .block_base         (block_base),
    .block_tag          (block_tag),
    .vertices_numbered  (vertices_numbered)
  );

  // CROSSING COMPACTION AND DIVIDERS
  logic                         divider_advance;
  logic [7:0]                   slot_valid;
  logic [7:0][15:0]             slot_d0;
  logic [7:0][15:0]             slot_d1;
  logic [7:0][20:0]             slot_payload;
  logic [7:0]                   quotient_valid;
  logic [7:0][11:0]             quotient_fraction;
  logic [7:0][20:0]             quotient_payload;

  crossing_compactor u_crossing_compactor (
    .clk             (clk),
    .rst_n           (unit_rst_n[RST_CROSSING]),
    .test_enable     (gate_open),
    .advance         (advance),
    .crossing_room   (crossing_room),
    .store_valid     (store_valid),
    .store_header    (store_header),
    .store_tag       (store_tag),
    .lane_cross      (lane_cross),
    .lane_d0         (lane_d0),
    .lane_d1         (lane_d1),
    .lane_x          (lane_x),
    .lane_y          (lane_y),
    .lane_z          (lane_z),
    .divider_advance (divider_advance),
    .slot_valid      (slot_valid),
    .slot_d0         (slot_d0),
    .slot_d1         (slot_d1),
    .slot_payload    (slot_payload)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_divider_lane
    divider_lane u_divider_lane (
      .clk          (clk),
      .rst_n        (unit_rst_n[RST_DIVIDER + i]),
      .test_enable  (gate_open),
      .advance      (divider_advance),
      .in_valid     (slot_valid[i]),
      .in_d0        (slot_d0[i]),
      .in_d1        (slot_d1[i]),
      .in_payload   (slot_payload[i]),
      .out_valid    (quotient_valid[i]),
      .out_fraction (quotient_fraction[i]),
      .out_payload  (quotient_payload[i])
    );
  end

  vertex_output u_vertex_output (
    .clk             (clk),
    .rst_n           (unit_rst_n[RST_VERTEX_OUTPUT]),
    .divider_advance (divider_advance),
    .slot_valid      (quotient_valid),
    .slot_fraction   (quotient_fraction),
    .slot_payload    (quotient_payload),
    .vertex_valid    (vertex_valid),
    .vertex_ready    (vertex_ready),
    .vertex_keep     (vertex_keep),
    .vertex_data     (vertex_data)
  );

  // ======================================================================
  // CACHE: EDGE INDICES TO CUBE RECORDS
  // ======================================================================

  logic                         slice_valid;
  logic [7:0][16:0]             slice_x;
  logic [7:0][16:0]             slice_y;
  logic [7:0][16:0]             slice_prev_y;
  logic [7:0][16:0]             diagonal_x;

  edge_index_cache u_edge_index_cache (
    .clk          (clk),
    .rst_n        (unit_rst_n[RST_EDGE_CACHE]),
    .advance      (advance),
    .beat_valid   (counted_valid),
    .beat_header  (counted_header),
    .beat_num     (counted_num),
    .lane_valid   (counted_lane_valid),
    .crossing     (counted_cross),
    .index        (counted_index),
    .slice_valid  (slice_valid),
    .slice_x      (slice_x),
    .slice_y      (slice_y),
    .slice_prev_y (slice_prev_y),
    .diagonal_x   (diagonal_x),
    .bist_en      (bist_en),
    .bist_wr      (bist_wr),
    .bist_rd      (bist_rd),
    .bist_addr    (bist_addr),
    .bist_value   (bist_value),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[19:4])
  );

  logic                         cube_beat_valid;
  logic                         cube_parity;
  logic [7:0]                   cube_valid;
  logic [7:0]                   cube_face;
  logic [7:0][3:0]              cube_fresh;
  logic [7:0][2:0]              cube_rank;
  logic [3:0]                   cube_count;
  logic [7:0][7:0]              cube_code;
  logic [7:0][5:0]              cube_x;
  logic [7:0][5:0]              cube_y;
  logic [7:0][5:0]              cube_z;
  logic [7:0][16:0]             cube_vertex;
  logic [7:0][3:0][11:0]        cube_far;
  logic [7:0][2:0][6:0]         cube_near;
  logic [2:0][3:0]              cube_ahead;

  cube_assembler u_cube_assembler (
    .clk             (clk),
    .rst_n           (unit_rst_n[RST_ASSEMBLER]),
    .test_enable     (gate_open),
    .advance         (advance),
    .beat_valid      (counted_valid),
    .beat_header     (counted_header),
    .beat_parity     (counted_parity),
    .lane_valid      (counted_lane_valid),
    .voxel_x         (counted_x),
    .voxel_y         (counted_y),
    .voxel_z         (counted_z),
    .code            (counted_code),
    .index           (counted_index),
    .slice_valid     (slice_valid),
    .slice_x         (slice_x),
    .slice_y         (slice_y),
    .slice_prev_y    (slice_prev_y),
    .diagonal_x      (diagonal_x),
    .cube_beat_valid (cube_beat_valid),
    .cube_parity     (cube_parity),
    .cube_valid      (cube_valid),
    .cube_face       (cube_face),
    .cube_fresh      (cube_fresh),
    .cube_rank       (cube_rank),
    .cube_count      (cube_count),
    .cube_code       (cube_code),
    .cube_x          (cube_x),
    .cube_y          (cube_y),
    .cube_z          (cube_z),
    .cube_vertex     (cube_vertex),
    .cube_far        (cube_far),
    .cube_near       (cube_near),
    .cube_ahead      (cube_ahead)
  );

  // ======================================================================
  // BACK: CUBES TO TRIANGLES
  // ======================================================================

  logic [EMIT_LANES-1:0]              take;
  logic [EMIT_LANES-1:0]              take_second;
  logic [EMIT_LANES-1:0][1:0]         lane_load;
  logic [1:0]                         head_taken;
  logic [1:0][7:0]                    head_code;
  logic [1:0]                         head_parity;
  logic [1:0]                         head_face;
  logic [1:0][3:0]                    head_fresh;
  logic [1:0][2:0]                    head_on_face;
  logic [1:0][5:0]                    head_x;
  logic [1:0][5:0]                    head_y;
  logic [1:0][5:0]                    head_z;
  logic [1:0][16:0]                   head_vertex;
  logic [1:0][3:0][11:0]              head_far;
  logic [1:0][2:0][6:0]               head_near;
  logic [1:0][31:0]                   base_copy;
  logic [1:0][2:0][14:0]              base_high_near;
  logic [4:0]                         seq_budget;
  logic                               request_freed;
  logic [1:0]                         queue_busy;

  cube_compactor u_cube_compactor (
    .clk             (clk),
    .rst_n           (unit_rst_n[RST_COMPACTOR]),
    .test_enable     (gate_open),
    .advance         (advance),
    .cube_beat_valid (cube_beat_valid),
    .cube_parity     (cube_parity),
    .cube_valid      (cube_valid),
    .cube_face       (cube_face),
    .cube_fresh      (cube_fresh),
    .cube_rank       (cube_rank),
    .cube_count      (cube_count),
    .cube_code       (cube_code),
    .cube_x          (cube_x),
    .cube_y          (cube_y),
    .cube_z          (cube_z),
    .cube_vertex     (cube_vertex),
    .cube_far        (cube_far),
    .cube_near       (cube_near),
    .cube_ahead      (cube_ahead),
    .cube_room       (cube_room),
    .block_base      (block_base),
    .seq_budget      (seq_budget),
    .request_freed   (request_freed),
    .head_taken      (head_taken),
    .head_parity     (head_parity),
    .head_x          (head_x),
    .head_y          (head_y),
    .head_z          (head_z),
    .table_busy      (table_wr_valid),
    .lane_load       (lane_load),
    .take            (take),
    .take_second     (take_second),
    .head_code       (head_code),
    .head_face       (head_face),
    .head_fresh      (head_fresh),
    .head_on_face    (head_on_face),
    .head_vertex     (head_vertex),
    .base_copy       (base_copy),
    .base_high_near  (base_high_near),
    .head_far        (head_far),
    .head_near       (head_near),
    .queue_busy      (queue_busy)
  );

  // EMIT LANES
  logic [1:0][8:0][3:0]               walk_seq;
  logic [1:0][1:0]                    walk_known;
  logic [1:0][1:0][31:0]              walk_value;
  logic [1:0][5:0]                    walk_order;

  logic [15:0]                        renewed;
  logic [15:0]                        received;
  logic                               reply_valid;
  logic [3:0]                         reply_seq;
  logic [31:0]                        reply_data;

  logic [EMIT_LANES-1:0]              table_en;
  logic [EMIT_LANES-1:0]              table_write;
  logic [EMIT_LANES-1:0][7:0]         table_addr;
  logic [EMIT_LANES-1:0][63:0]        table_wdata;
  logic [EMIT_LANES-1:0][63:0]        table_rdata;

  logic [EMIT_LANES-1:0]              tri_valid;
  logic [EMIT_LANES-1:0][95:0]        tri_data;
  logic [EMIT_LANES-1:0]              tri_ready;

  logic [EMIT_LANES-1:0]              park_valid;
  logic [EMIT_LANES-1:0]              park_first;
  logic [EMIT_LANES-1:0]              park_last;
  logic [EMIT_LANES-1:0][5:0]         park_order;
  logic [EMIT_LANES-1:0][2:0]         park_count;
  logic [EMIT_LANES-1:0][2:0]         park_triangle;
  logic [EMIT_LANES-1:0][3:0]         park_base;
  logic [EMIT_LANES-1:0][2:0][32:0]   park_vertex;
  logic [EMIT_LANES-1:0][15:0]        park_read;
  logic [EMIT_LANES-1:0][15:0]        park_asked;
  logic [EMIT_LANES-1:0]              park_grant;
  logic [EMIT_LANES-1:0][3:0]         park_grant_base;
  logic [EMIT_LANES-1:0][1:0]         lane_busy;

  for (genvar i = 0; i < EMIT_LANES; i++) begin : g_emit_lane
    emit_lane u_emit_lane (
      .clk             (clk),
      .rst_n           (unit_rst_n[RST_EMIT_LANE + i]),
      .test_enable     (gate_open),
      .take            (take[i]),
      .take_second     (take_second[i]),
      .head_code       (head_code),
      .head_face       (head_face),
      .head_on_face    (head_on_face),
      .head_parity     (head_parity),
      .head_vertex     (head_vertex),
      .base_copy       (base_copy),
      .base_high_near  (base_high_near),
      .head_far        (head_far),
      .head_near       (head_near),
      .walk_seq        (walk_seq),
      .walk_known      (walk_known),
      .walk_value      (walk_value),
      .walk_order      (walk_order),
      .load            (lane_load[i]),
      .lane_busy       (lane_busy[i]),
      .rsp_valid       (lookup_rsp_valid),
      .rsp_ready       (lookup_rsp_ready),
      .rsp_data        (lookup_rsp_data),
      .renewed         (renewed),
      .reply_reference ({received, reply_valid, reply_seq, reply_data}),
      .table_en        (table_en[i]),
      .table_write     (table_write[i]),
      .table_addr      (table_addr[i]),
      .table_wdata     (table_wdata[i]),
      .table_rdata     (table_rdata[i]),
      .table_wr_valid  (table_wr_valid),
      .table_wr_entry  (table_wr_entry),
      .table_wr_data   (table_wr_data),
      .tri_valid       (tri_valid[i]),
      .tri_data        (tri_data[i]),
      .tri_ready       (tri_ready[i]),
      .park_valid      (park_valid[i]),
      .park_first      (park_first[i]),
      .park_last       (park_last[i]),
      .park_order      (park_order[i]),
      .park_count      (park_count[i]),
      .park_triangle   (park_triangle[i]),
      .park_base       (park_base[i]),
      .park_vertex     (park_vertex[i]),
      .park_read       (park_read[i]),
      .park_asked      (park_asked[i]),
      .park_grant      (park_grant[i]),
      .park_grant_base (park_grant_base[i])
    );
  end

  // CASE TABLES
  // One copy per emit lane, named for the floorplan.
  sram_1p_256x64 C0 (
    .clk        (clk),
    .rst_n      (unit_rst_n[RST_TABLE]),
    .en         (table_en[0]),
    .write      (table_write[0]),
    .addr       (table_addr[0]),
    .wdata      (table_wdata[0]),
    .rdata      (table_rdata[0]),
    .bist_en    (bist_en),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (macro_fail[20])
  );

  sram_1p_256x64 C1 (
    .clk        (clk),
    .rst_n      (unit_rst_n[RST_TABLE + 1]),
    .en         (table_en[1]),
    .write      (table_write[1]),
    .addr       (table_addr[1]),
    .wdata      (table_wdata[1]),
    .rdata      (table_rdata[1]),
    .bist_en    (bist_en),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (macro_fail[21])
  );

  sram_1p_256x64 C2 (
    .clk        (clk),
    .rst_n      (unit_rst_n[RST_TABLE + 2]),
    .en         (table_en[2]),
    .write      (table_write[2]),
    .addr       (table_addr[2]),
    .wdata      (table_wdata[2]),
    .rdata      (table_rdata[2]),
    .bist_en    (bist_en),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (macro_fail[22])
  );

  sram_1p_256x64 C3 (
    .clk        (clk),
    .rst_n      (unit_rst_n[RST_TABLE + 3]),
    .en         (table_en[3]),
    .write      (table_write[3]),
    .addr       (table_addr[3]),
    .wdata      (table_wdata[3]),
    .rdata      (table_rdata[3]),
    .bist_en    (bist_en),
    .bist_wr    (bist_wr),
    .bist_rd    (bist_rd),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .bist_fail  (macro_fail[23])
  );

  // LOOKUPS AND WAITING CUBES
  logic [1:0]                         back_busy;
  logic                               wait_valid;
  logic [3:0]                         wait_keep;
  logic [1:0]                         wait_rotate;
  logic [383:0]                       wait_data;
  logic                               wait_ready;

  always_comb begin
    back_busy = queue_busy;
    for (int i = 0; i < EMIT_LANES; i++) begin
      back_busy = back_busy | lane_busy[i];
    end
  end

  lookup_unit u_lookup_unit (
    .clk              (clk),
    .rst_n            (unit_rst_n[RST_LOOKUP]),
    .test_enable      (gate_open),
    .block_tag        (block_tag),
    .lookup_req_valid (lookup_req_valid),
    .lookup_req_ready (lookup_req_ready),
    .lookup_req_data  (lookup_req_data),
    .lookup_rsp_valid (lookup_rsp_valid),
    .lookup_rsp_ready (lookup_rsp_ready),
    .lookup_rsp_data  (lookup_rsp_data),
    .head_taken       (head_taken),
    .head_code        (head_code),
    .head_face        (head_face),
    .head_fresh       (head_fresh),
    .head_parity      (head_parity),
    .head_x           (head_x),
    .head_y           (head_y),
    .head_z           (head_z),
    .seq_budget       (seq_budget),
    .request_freed    (request_freed),
    .walk_seq         (walk_seq),
    .walk_known       (walk_known),
    .walk_value       (walk_value),
    .walk_order       (walk_order),
    .renewed          (renewed),
    .received         (received),
    .reply_valid      (reply_valid),
    .reply_seq        (reply_seq),
    .reply_data       (reply_data),
    .park_valid       (park_valid),
    .park_first       (park_first),
    .park_last        (park_last),
    .park_order       (park_order),
    .park_count       (park_count),
    .park_triangle    (park_triangle),
    .park_base        (park_base),
    .park_vertex      (park_vertex),
    .park_read        (park_read),
    .park_asked       (park_asked),
    .park_grant       (park_grant),
    .park_grant_base  (park_grant_base),
    .wait_valid       (wait_valid),
    .wait_keep        (wait_keep),
    .wait_rotate      (wait_rotate),
    .wait_data        (wait_data),
    .wait_ready       (wait_ready),
    .queue_busy       (back_busy),
    .parity_busy      (parity_busy),
    .lookups_sent     (lookups_sent)
  );

  triangle_output u_triangle_output (
    .clk            (clk),
    .rst_n          (unit_rst_n[RST_TRIANGLE]),
    .test_enable    (gate_open),
    .tri_valid      (tri_valid),
    .tri_data       (tri_data),
    .tri_ready      (tri_ready),
    .wait_valid     (wait_valid),
    .wait_keep      (wait_keep),
    .wait_rotate    (wait_rotate),
    .wait_data      (wait_data),
    .wait_ready     (wait_ready),
    .triangle_valid (triangle_valid),
    .triangle_ready (triangle_ready),
    .triangle_keep  (triangle_keep),
    .triangle_data  (triangle_data),
    .triangles_sent (triangles_sent)
  );

endmodule
