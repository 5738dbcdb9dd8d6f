// Triangle FIFO and the 384-bit triangle port.
module triangle_output #(
  parameter int FIFO_DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // EMIT LANES
  input  logic [3:0]       tri_valid,
  input  logic [3:0][95:0] tri_data,
  output logic             tri_ready,

  // COMPLETED WAITING CUBES
  input  logic             wait_valid,
  input  logic [3:0]       wait_keep,
  input  logic [383:0]     wait_data,
  output logic             wait_ready,

  // TRIANGLE PORT
  output logic             triangle_valid,
  input  logic             triangle_ready,
  output logic [3:0]       triangle_keep,
  output logic [383:0]     triangle_data,

  output logic [31:0]      triangles_sent
);

  localparam int PW = $clog2(FIFO_DEPTH);
  localparam int CW = $clog2(FIFO_DEPTH+1);

  // FIFO
  // The lanes' triangles of one cycle form one beat, with a keep bit for each
  // lane that had one.
  logic [FIFO_DEPTH-1:0][3:0]   fifo_keep;
  logic [FIFO_DEPTH-1:0][383:0] fifo_data;
  logic [PW-1:0]                write_pointer;
  logic [PW-1:0]                read_pointer;
  logic [CW-1:0]                fifo_count;
  logic                         fifo_push;
  logic                         fifo_pop;

  function automatic logic [PW-1:0] next_pointer(input logic [PW-1:0] pointer);
    return (pointer == PW'(FIFO_DEPTH - 1)) ? '0 : pointer + PW'(1);
  endfunction

  assign tri_ready = (fifo_count != CW'(FIFO_DEPTH));
  assign fifo_push = tri_ready & (|tri_valid);

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_keep[write_pointer] <= tri_valid;
      fifo_data[write_pointer] <= tri_data;
    end
  end

  // PORT REGISTER
  // Completed waiting cubes go ahead of the FIFO.
  logic port_free;

  assign port_free  = ~triangle_valid | triangle_ready;
  assign wait_ready = port_free;
  assign fifo_pop   = port_free & ~wait_valid & (fifo_count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triangle_valid <= 1'b0;
      write_pointer  <= '0;
      read_pointer   <= '0;
      fifo_count     <= '0;
      triangles_sent <= '0;
    end else begin
      if (port_free) begin
        triangle_valid <= wait_valid | (fifo_count != '0);
      end
      if (fifo_push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (fifo_pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      fifo_count <= fifo_count + CW'(fifo_push) - CW'(fifo_pop);
      if (triangle_valid && triangle_ready) begin
        triangles_sent <= triangles_sent + 32'($countones(triangle_keep));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      if (wait_valid) begin
        triangle_keep <= wait_keep;
        triangle_data <= wait_data;
      end else begin
        triangle_keep <= fifo_keep[read_pointer];
        triangle_data <= fifo_data[read_pointer];
      end
    end
  end

  // CHECKS
  keep_never_empty : assert property (@(posedge clk) disable iff (!rst_n)
    !triangle_valid || triangle_keep != 4'd0);
  held_until_taken : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(triangle_valid && !triangle_ready)
    || (triangle_valid && triangle_keep == $past(triangle_keep) && triangle_data == $past(triangle_data)));

endmodule
