// Dual-clock FIFO with Gray-coded pointers.
module async_fifo #(
  parameter int WIDTH      = 72,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    entries [DEPTH];
  logic [DEPTH_LOG2:0] wr_binary;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] wr_gray_next;
  logic [DEPTH_LOG2:0] wr_binary_next;
  logic [DEPTH_LOG2:0] rd_gray_synced;  // read pointer in the write domain
  logic [DEPTH_LOG2:0] rd_binary;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_next;
  logic [DEPTH_LOG2:0] rd_binary_next;
  logic [DEPTH_LOG2:0] wr_gray_synced;  // write pointer in the read domain
  logic                push;
  logic                pop;

  // WRITE SIDE
  assign push           = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + (DEPTH_LOG2 + 1)'(push);
  assign wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      wr_ready  <= 1'b0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_gray_next;
      wr_ready  <= wr_gray_next != {~rd_gray_synced[DEPTH_LOG2:DEPTH_LOG2-1],
                                    rd_gray_synced[DEPTH_LOG2-2:0]};
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      entries[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // READ SIDE
  assign pop            = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + (DEPTH_LOG2 + 1)'(pop);
  assign rd_gray_next   = rd_binary_next ^ (rd_binary_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      rd_valid  <= 1'b0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_gray_next;
      rd_valid  <= rd_gray_next != wr_gray_synced;
    end
  end

  assign rd_data = entries[rd_binary[DEPTH_LOG2-1:0]];

  // POINTER CROSSING
  for (genvar i = 0; i <= DEPTH_LOG2; i++) begin : g_sync
    sync_cell rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_synced[i])
    );

    sync_cell wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_synced[i])
    );
  end

endmodule
