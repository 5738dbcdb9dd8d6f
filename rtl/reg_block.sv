// Register port with the configuration, counter, BIST and case-table crossings into the core.
module reg_block (
  input  logic        clk_reg,
  input  logic        rst_reg_n,        // register side, synchronized
  input  logic        clk,
  input  logic        rst_n,            // core, synchronized
  input  logic        rst_async_n,      // core reset pin
  input  logic        rst_reg_async_n,  // register reset pin
  input  logic        test_mode,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core configuration
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [31:0] cfg_vertex_base,

  // Case-table writes
  output logic        table_wr_valid,
  output logic [7:0]  table_wr_entry,
  output logic [63:0] table_wr_data,

  // Memory BIST
  output logic        bist_start,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [4:0]  bist_first_fail,

  // Counters
  input  logic [31:0] blocks_count,
  input  logic [31:0] vertices_count,
  input  logic [31:0] triangles_count,
  input  logic [31:0] lookups_count
);

  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL      = 8'h01;
  localparam logic [7:0]  ADDR_VERTEX_BASE  = 8'h02;
  localparam logic [7:0]  ADDR_STATUS       = 8'h03;
  localparam logic [7:0]  ADDR_TABLE_ADDR   = 8'h04;
  localparam logic [7:0]  ADDR_TABLE_DATA   = 8'h05;
  localparam logic [7:0]  ADDR_BIST_CONTROL = 8'h06;
  localparam logic [7:0]  ADDR_BIST_STATUS  = 8'h07;
  localparam logic [5:0]  ADDR_COUNTERS     = 6'h02;  // 0x08 to 0x0B
  localparam logic [31:0] ID_VALUE          = 32'h434D_0001;

  // Writes are taken as in flight for this many clk_reg cycles after their
  // acknowledge. rst_n reaches the write side through a two-flop synchronizer,
  // which takes two of the four cycles, so rst_n sets DROPPED only when it is
  // asserted by the end of the clk_reg cycle after the acknowledge. The FIFO
  // drains within that time (under 32 ns at 160 MHz).
  localparam int DRAIN_CYCLES = 4;

  // TABLE FIFO RESETS
  // Each reset clears its own half of the table FIFO at once and reaches the
  // other half only through two flops in that half's clock. rst_n asks the
  // write side to flush, and holds the read side cleared, until the write side
  // is seen flushed, so that a short rst_n still empties both halves. rst_reg_n
  // holds the read side cleared until the register side has left reset.
  logic table_wr_rst_n;
  logic table_rd_rst_n;
  logic write_flush_done;       // clk: write side flushed since rst_n
  logic write_flush_n;          // write_flush_done in clk_reg
  logic write_flushed;          // clk_reg: from a flush of the write side to the cycle after its release
  logic write_flushed_seen;     // write_flushed in clk
  logic register_live;          // clk_reg: low from rst_reg_n to the cycle after its release
  logic register_live_seen;     // register_live in clk
  logic read_release;
  logic read_side_rst_n;

  // Write side
  sync_cell u_write_flush_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_async_n),
    .d     (write_flush_done),
    .q     (write_flush_n)
  );

  // Scan must control every flop reset directly from the pin.
  assign table_wr_rst_n = test_mode ? rst_reg_async_n : write_flush_n;

  always_ff @(posedge clk_reg or negedge table_wr_rst_n) begin
    if (!table_wr_rst_n) begin
      write_flushed <= 1'b1;
    end else begin
      write_flushed <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      register_live <= 1'b0;
    end else begin
      register_live <= 1'b1;
    end
  end

  // Read side
  sync_cell u_write_flushed_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_flushed),
    .q     (write_flushed_seen)
  );

  sync_cell u_register_live_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (register_live),
    .q     (register_live_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_flush_done <= 1'b0;
    end else begin
      write_flush_done <= write_flush_done | write_flushed_seen;
    end
  end

  // The read side leaves reset through two flops cleared from the rst_n pin,
  // as in a reset synchronizer, once the write side has been seen flushed and
  // the register side is out of reset.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      read_release    <= 1'b0;
      read_side_rst_n <= 1'b0;
    end else begin
      read_release    <= write_flush_done & register_live_seen;
      read_side_rst_n <= read_release;
    end
  end

  assign table_rd_rst_n = test_mode ? rst_async_n : read_side_rst_n;

  // ======================================================================
  // REGISTER SIDE
  // ======================================================================

  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [1:0]  settled;          // synchronizers have settled after reset
  logic        served;           // access acknowledged, waiting for reg_req low

  logic        control_enable;
  logic [31:0] vertex_base;
  logic [8:0]  table_addr;
  logic [31:0] even_word;        // low half of the entry being loaded
  logic        dropped;
  logic [2:0]  drain_count;

  logic        configured;       // a configuration was written since rst_reg_n
  logic        resend;
  logic        cfg_req;
  logic        send_enable;      // handshake payload, no reset
  logic [31:0] send_base;        // handshake payload, no reset

  logic        snapshot_req;
  logic        snapshot_ready;   // snapshot held on this side
  logic [1:0]  snapshot_select;
  logic [31:0] snapshot_held;

  logic        bist_req;
  logic        bist_wait;        // start sent, result not yet seen
  logic        bist_done_prev;
  logic        bist_done_shown;
  logic        bist_fail_held;
  logic [4:0]  bist_first_held;

  // Seen through synchronizers
  logic        core_up;
  logic        cfg_valid_seen;
  logic        cfg_ack_seen;
  logic        snapshot_ack_seen;
  logic        bist_ack_seen;
  logic        bist_active_seen;
  logic        bist_done_seen;

  // Core side, read across through synchronized enables
  logic        core_live;
  logic        cfg_ack;
  logic        snapshot_ack;
  logic [31:0] snapshot_data;
  logic        bist_ack;

  // Table FIFO
  logic        fifo_wr_ready;
  logic        fifo_rd_valid;
  logic [71:0] fifo_rd_data;

  // PORT REGISTERS
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_q   <= 1'b0;
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      req_q   <= reg_req;
      write_q <= reg_write;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // SYNCHRONIZERS
  sync_cell u_core_live_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_live),
    .q     (core_up)
  );

  sync_cell u_cfg_valid_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (cfg_valid),
    .q     (cfg_valid_seen)
  );

  sync_cell u_cfg_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (cfg_ack),
    .q     (cfg_ack_seen)
  );

  sync_cell u_snapshot_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_seen)
  );

  sync_cell u_bist_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (bist_ack),
    .q     (bist_ack_seen)
  );

  sync_cell u_bist_active_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (bist_active),
    .q     (bist_active_seen)
  );

  // The BIST result's view has no reset. BIST_STATUS is reset by rst_n only, and the view
  // must show it to the first STATUS read after rst_reg_n, before a synchronizer and an edge
  // register released with rst_reg_n could settle.
  sync_cell u_bist_done_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (bist_done),
    .q     (bist_done_seen)
  );

  // ACCESS DECODE
  logic access;
  logic linked;                  // core and table FIFO write side out of reset
  logic read_exempt;
  logic counter_read;
  logic table_write;
  logic table_push;
  logic table_clear;
  logic finish;
  logic push;

  assign access       = req_q & ~served & settled[1];
  assign read_exempt  = ~write_q & (addr_q == ADDR_ID || addr_q == ADDR_STATUS);
  assign counter_read = ~write_q & (addr_q[7:2] == ADDR_COUNTERS);
  assign table_write  = write_q & (addr_q == ADDR_TABLE_DATA);
  assign table_push   = table_write & table_addr[0];
  assign table_clear  = ~bist_wait & ~bist_active_seen & (~table_addr[0] | fifo_wr_ready);
  assign linked       = core_up & ~write_flushed;
  assign finish       = access & (read_exempt | (linked & (counter_read ? snapshot_ready
                                                         : table_write  ? table_clear
                                                         : 1'b1)));
  assign push         = finish & table_push;

  // READ DATA
  logic        cfg_pending;
  logic [31:0] read_value;

  assign cfg_pending     = resend | cfg_req | cfg_ack_seen;
  assign bist_done_shown = bist_done_seen & bist_done_prev;

  always_comb begin
    read_value = '0;
    if (!write_q) begin
      case (addr_q)
        ADDR_ID:          read_value = ID_VALUE;
        ADDR_CONTROL:     read_value = {31'b0, control_enable};
        ADDR_VERTEX_BASE: read_value = vertex_base;
        ADDR_STATUS:      read_value = {27'b0, bist_fail_held & bist_done_shown, bist_done_shown,
                                        cfg_pending, dropped, ~core_up};
        ADDR_TABLE_ADDR:  read_value = {23'b0, table_addr};
        ADDR_BIST_STATUS: read_value = {19'b0, bist_first_held & {5{bist_done_shown}}, 6'b0,
                                        bist_fail_held & bist_done_shown, bist_done_shown};
        default:          read_value = counter_read ? snapshot_held : '0;
      endcase
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      settled   <= '0;
      served    <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      settled <= {settled[0], 1'b1};
      served  <= req_q & (served | finish);
      reg_ack <= finish;
      if (finish) begin
        reg_rdata <= read_value;
      end
    end
  end

  // REGISTER WRITES
  logic write_control;
  logic write_base;

  assign write_control = finish & write_q & (addr_q == ADDR_CONTROL);
  assign write_base    = finish & write_q & (addr_q == ADDR_VERTEX_BASE);

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      control_enable <= 1'b0;
      vertex_base    <= '0;
      table_addr     <= '0;
      even_word      <= '0;
    end else begin
      if (write_control) begin
        control_enable <= wdata_q[0];
      end

      if (write_base) begin
        vertex_base <= wdata_q;
      end

      if (finish && write_q && addr_q == ADDR_TABLE_ADDR) begin
        table_addr <= wdata_q[8:0];
      end else if (finish && table_write) begin
        table_addr <= table_addr + 9'd1;
      end

      if (finish && table_write && !table_addr[0]) begin
        even_word <= wdata_q;
      end
    end
  end

  // DROPPED FLAG
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      drain_count <= '0;
      dropped     <= 1'b0;
    end else begin
      if (push) begin
        drain_count <= 3'(DRAIN_CYCLES);
      end else if (drain_count != 0) begin
        drain_count <= drain_count - 3'd1;
      end

      if (write_flushed && drain_count != 0) begin
        dropped <= 1'b1;
      end else if (finish && write_q && addr_q == ADDR_STATUS && wdata_q[1]) begin
        dropped <= 1'b0;
      end
    end
  end

  // CONFIGURATION SENDER
  logic cfg_idle;
  logic cfg_launch;

  assign cfg_idle   = ~cfg_req & ~cfg_ack_seen;
  assign cfg_launch = cfg_idle & resend & linked;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      configured <= 1'b0;
      resend     <= 1'b0;
      cfg_req    <= 1'b0;
    end else begin
      if (write_control || write_base) begin
        configured <= 1'b1;
      end

      // A core that lost its copy in a reset is sent the registers again.
      if (write_control || write_base) begin
        resend <= 1'b1;
      end else if (cfg_launch) begin
        resend <= 1'b0;
      end else if (configured && cfg_idle && !cfg_valid_seen) begin
        resend <= 1'b1;
      end

      if (cfg_launch) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_seen) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // Payload without reset, so that rst_reg_n cannot change it under a capture.
  always_ff @(posedge clk_reg) begin
    if (cfg_launch) begin
      send_enable <= control_enable;
      send_base   <= vertex_base;
    end
  end

  // COUNTER SNAPSHOT
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      snapshot_req    <= 1'b0;
      snapshot_ready  <= 1'b0;
      snapshot_select <= '0;
    end else begin
      if (access && linked && counter_read && !snapshot_req && !snapshot_ack_seen) begin
        snapshot_req    <= 1'b1;
        snapshot_select <= addr_q[1:0];
      end else if (finish) begin
        snapshot_req <= 1'b0;
      end

      if (finish) begin
        snapshot_ready <= 1'b0;
      end else if (snapshot_req && snapshot_ack_seen) begin
        snapshot_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (snapshot_req && snapshot_ack_seen && !snapshot_ready) begin
      snapshot_held <= snapshot_data;
    end
  end

  // BIST START AND RESULT
  // TABLE_DATA writes wait while bist_wait or the core's own bist_active is
  // seen. bist_wait covers the start handshake, and bist_active a BIST that
  // runs on through rst_reg_n, which clears bist_wait.
  logic bist_write;

  assign bist_write = finish & write_q & (addr_q == ADDR_BIST_CONTROL) & wdata_q[0];

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      bist_req  <= 1'b0;
      bist_wait <= 1'b0;
    end else begin
      if (bist_write && !bist_wait) begin
        bist_req <= 1'b1;
      end else if (bist_ack_seen) begin
        bist_req <= 1'b0;
      end

      // The result counts only after the start handshake has closed, because
      // the done flag of the previous run may still be seen until then.
      if (bist_write) begin
        bist_wait <= 1'b1;
      end else if (!bist_req && !bist_ack_seen && (bist_done_seen || !core_up)) begin
        bist_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    bist_done_prev <= bist_done_seen;
    if (bist_done_seen && !bist_done_prev) begin
      bist_fail_held  <= bist_fail;
      bist_first_held <= bist_first_fail;
    end
  end

  // TABLE FIFO
  async_fifo #(
    .WIDTH      (72),
    .DEPTH_LOG2 (3)
  ) u_table_fifo (
    .wr_clk   (clk_reg),
    .wr_rst_n (table_wr_rst_n),
    .wr_valid (push),
    .wr_ready (fifo_wr_ready),
    .wr_data  ({table_addr[8:1], wdata_q, even_word}),
    .rd_clk   (clk),
    .rd_rst_n (table_rd_rst_n),
    .rd_valid (fifo_rd_valid),
    .rd_ready (1'b1),
    .rd_data  (fifo_rd_data)
  );

  // ======================================================================
  // CORE SIDE
  // ======================================================================

  logic cfg_req_seen;
  logic snapshot_req_seen;
  logic bist_req_seen;

  // CORE STATE FLAG
  // The core counts as up once the flush that rst_n starts is done, so that
  // the register side sees even a short rst_n. rst_reg_n leaves it alone:
  // the read side then stays cleared for some clk cycles after the register
  // side is out of reset, and a push in that time is still read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= write_flush_done;
    end
  end

  // SYNCHRONIZERS
  sync_cell u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_seen)
  );

  sync_cell u_snapshot_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_req),
    .q     (snapshot_req_seen)
  );

  sync_cell u_bist_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_req),
    .q     (bist_req_seen)
  );

  // CONFIGURATION COPY
  // Each acknowledge follows its synchronized request by one cycle, so a
  // request edge is a request seen but not yet acknowledged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack         <= 1'b0;
      cfg_valid       <= 1'b0;
      cfg_enable      <= 1'b0;
      cfg_vertex_base <= '0;
    end else begin
      cfg_ack <= cfg_req_seen;
      if (cfg_req_seen && !cfg_ack) begin
        cfg_valid       <= 1'b1;
        cfg_enable      <= send_enable;
        cfg_vertex_base <= send_base;
      end
    end
  end

  // COUNTER SNAPSHOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_req_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_req_seen && !snapshot_ack) begin
      case (snapshot_select)
        2'd0:    snapshot_data <= blocks_count;
        2'd1:    snapshot_data <= vertices_count;
        2'd2:    snapshot_data <= triangles_count;
        default: snapshot_data <= lookups_count;
      endcase
    end
  end

  // BIST START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ack   <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_ack   <= bist_req_seen;
      bist_start <= bist_req_seen & ~bist_ack;
    end
  end

  // TABLE WRITE OUT
  // rst_reg_n clears the write pointer at once, and through its synchronizer
  // the read side can take false entries until read_side_rst_n clears it.
  // register_live_seen falls before the first of them can reach the tables
  // and stays low until then, so it keeps them out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wr_valid <= 1'b0;
    end else begin
      table_wr_valid <= fifo_rd_valid & register_live_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_rd_valid) begin
      table_wr_entry <= fifo_rd_data[71:64];
      table_wr_data  <= fifo_rd_data[63:0];
    end
  end

endmodule
