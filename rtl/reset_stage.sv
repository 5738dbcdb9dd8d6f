// Local copy of the synchronized core reset, placed beside the unit that it releases.
module reset_stage (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  input  logic release_n,
  output logic rst_n
);

  logic held_n;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) held_n <= 1'b0;
    else              held_n <= release_n;
  end

  // Scan must control every flop reset directly from the pin.
  assign rst_n = test_mode ? rst_async_n : held_n;

endmodule
