// March C- test of every SRAM macro through the shared BIST bundle.
module mbist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        bist_start,       // one-cycle pulse
  input  logic        pipeline_idle,    // no block open and no cube queued
  input  logic        advance,
  output logic        bist_active,

  // Bundle to every macro wrapper
  output logic        bist_en,
  output logic        bist_wr,
  output logic        bist_rd,
  output logic [7:0]  bist_addr,
  output logic        bist_value,
  output logic        bist_clear,
  input  logic [23:0] macro_fail,       // bit i is macro number i

  // Result
  output logic        bist_done,
  output logic        bist_fail,
  output logic [4:0]  bist_first_fail
);

  localparam int DRAIN_BEATS    = 24;  // beat pipeline depth with margin
  localparam int COMPARE_CYCLES = 6;   // last read to its fail bit counted here
  localparam int LAST_ELEMENT   = 5;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    RUN,
    SETTLE,
    LEAVE
  } state_t;

  state_t      state;
  logic [4:0]  wait_count;
  logic [2:0]  element;
  logic        phase;          // 0 read, 1 write within a two-step element
  logic [7:0]  address;
  logic [23:0] fail_seen;
  logic        found;
  logic [4:0]  first;

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (state != IDLE || bist_start),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic single_step;
  logic descending;
  logic read_step;
  logic step_value;
  logic element_end;
  logic last_step;

  assign single_step = element == 3'd0 || element == 3'(LAST_ELEMENT);
  assign descending  = element == 3'd3 || element == 3'd4;
  assign read_step   = element != 3'd0 && !phase;
  assign step_value  = read_step ? (element == 3'd2 || element == 3'd4)
                                 : (element == 3'd1 || element == 3'd3);
  assign element_end = (single_step || phase) && address == (descending ? 8'd0 : 8'd255);
  assign last_step   = element_end && element == 3'(LAST_ELEMENT);

  // SEQUENCE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      wait_count  <= '0;
      element     <= '0;
      phase       <= 1'b0;
      address     <= '0;
      bist_active <= 1'b0;
      bist_en     <= 1'b0;
      bist_clear  <= 1'b0;
      bist_wr     <= 1'b0;
      bist_rd     <= 1'b0;
      bist_addr   <= '0;
      bist_value  <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_wr    <= 1'b0;
      bist_rd    <= 1'b0;

      case (state)
        IDLE: begin
          if (bist_start) begin
            state       <= DRAIN;
            wait_count  <= '0;
            bist_active <= 1'b1;
          end
        end

        // Headers are held from here on. Beats still in the pipeline move only
        // on advance, so the drain is counted in advance cycles.
        DRAIN: begin
          if (!pipeline_idle) begin
            wait_count <= '0;
          end else if (wait_count == 5'(DRAIN_BEATS)) begin
            state      <= ENTER;
            bist_en    <= 1'b1;
            bist_clear <= 1'b1;
          end else if (advance) begin
            wait_count <= wait_count + 5'd1;
          end
        end

        // The macros take no access in the cycle after BIST_EN changes, and
        // the wrappers' sticky fail bits need two cycles to see bist_clear.
        ENTER: begin
          if (wait_count == 5'(DRAIN_BEATS + 1)) begin
            state   <= RUN;
            element <= '0;
            phase   <= 1'b0;
            address <= '0;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end

        RUN: begin
          bist_wr    <= !read_step;
          bist_rd    <= read_step;
          bist_addr  <= address;
          bist_value <= step_value;

          if (last_step) begin
            state      <= SETTLE;
            wait_count <= '0;
          end else if (element_end) begin
            element <= element + 3'd1;
            phase   <= 1'b0;
            address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          end else if (single_step || phase) begin
            phase   <= 1'b0;
            address <= descending ? address - 8'd1 : address + 8'd1;
          end else begin
            phase <= 1'b1;
          end
        end

        SETTLE: begin
          if (wait_count == 5'(COMPARE_CYCLES - 1)) begin
            state   <= LEAVE;
            bist_en <= 1'b0;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end

        LEAVE: begin
          state       <= IDLE;
          bist_active <= 1'b0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // FAIL COLLECTION
  // Sticky fail bits of the previous run are ignored until bist_clear has
  // acted, so collection starts in RUN.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_seen <= '0;
      found     <= 1'b0;
      first     <= '0;
    end else begin
      fail_seen <= (state == RUN || state == SETTLE) ? macro_fail : '0;

      if (state == IDLE) begin
        found <= 1'b0;
        first <= '0;
      end else if (!found && fail_seen != '0) begin
        found <= 1'b1;
        for (int i = 23; i >= 0; i--) begin
          if (fail_seen[i]) begin
            first <= 5'(i);
          end
        end
      end
    end
  end

  // RESULT
  // The result registers change only while bist_done is low, so the register
  // side can take them once it sees bist_done.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done       <= 1'b0;
      bist_fail       <= 1'b0;
      bist_first_fail <= '0;
    end else begin
      if (state == IDLE && bist_start) begin
        bist_done <= 1'b0;
      end else if (state == LEAVE) begin
        bist_done <= 1'b1;
      end

      if (state == SETTLE && wait_count == 5'(COMPARE_CYCLES - 1)) begin
        bist_fail       <= found;
        bist_first_fail <= first;
      end
    end
  end

endmodule
