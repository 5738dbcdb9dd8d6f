// Vertex words, the vertex FIFO and the 512-bit vertex port.
module vertex_output (
  input  logic               clk,
  input  logic               rst_n,

  // DIVIDER SLOTS
  output logic               divider_advance,
  input  logic [7:0]         slot_valid,
  input  logic [7:0][11:0]   slot_fraction,
  input  logic [7:0][20:0]   slot_payload,

  // VERTEX PORT
  output logic               vertex_valid,
  input  logic               vertex_ready,
  output logic [7:0]         vertex_keep,
  output logic [511:0]       vertex_data
);

  localparam int DEPTH = 3;

  // BLOCK TAG
  // A marked group carries the tag of the block whose vertices follow it.
  logic        marker;
  logic [27:0] tag;

  assign marker = slot_valid[0] & slot_payload[0][20];

  always_ff @(posedge clk) begin
    if (divider_advance && marker) begin
      tag <= {slot_payload[1][7:0], slot_payload[0][19:0]};
    end
  end

  // VERTEX FIFO
  // An entry holds the low 32 bits of each vertex word and the block tag
  // that all of them share.
  logic                        push;
  logic                        pop;
  logic [DEPTH-1:0][7:0]       entry_keep;
  logic [DEPTH-1:0][7:0][31:0] entry_word;
  logic [DEPTH-1:0][27:0]      entry_tag;
  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;
  logic [1:0]                  fill;
  logic [1:0]                  fill_next;
  logic                        skid_valid;

  // The head leaves whenever the skid register is empty, so the pop does not
  // depend on vertex_ready.
  assign push      = divider_advance & (|slot_valid) & ~marker;
  assign pop       = ~skid_valid & (fill != 2'd0);
  assign fill_next = fill + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      entry_keep[write_pointer] <= slot_valid;
      entry_tag[write_pointer]  <= tag;
      for (int s = 0; s < 8; s++) begin
        entry_word[write_pointer][s] <= {slot_payload[s][19:0], slot_fraction[s]};
      end
    end
  end

  // The divider pipeline stalls a cycle after the FIFO fills.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer   <= 2'd0;
      read_pointer    <= 2'd0;
      fill            <= 2'd0;
      divider_advance <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      fill            <= fill_next;
      divider_advance <= fill_next <= 2'(DEPTH - 1);
    end
  end

  // PORT AND SKID REGISTERS
  // vertex_ready reaches these registers only. A beat popped while the port
  // stalls waits in the skid register, and nothing is popped while that is
  // full. The skid loads on every cycle that it is empty.
  logic             port_free;
  logic [7:0]       skid_keep;
  logic [7:0][31:0] skid_word;
  logic [27:0]      skid_tag;
  logic [7:0][59:0] port_words;

  assign port_free = ~vertex_valid | vertex_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertex_valid <= 1'b0;
      vertex_keep  <= 8'd0;
      skid_valid   <= 1'b0;
    end else begin
      if (port_free) begin
        vertex_valid <= skid_valid | pop;
        vertex_keep  <= skid_valid ? skid_keep : pop ? entry_keep[read_pointer] : 8'd0;
      end
      skid_valid <= ~port_free & (skid_valid | pop);
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      for (int s = 0; s < 8; s++) begin
        port_words[s] <= skid_valid ? {skid_tag, skid_word[s]} : {entry_tag[read_pointer], entry_word[read_pointer][s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_keep <= entry_keep[read_pointer];
      skid_word <= entry_word[read_pointer];
      skid_tag  <= entry_tag[read_pointer];
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      vertex_data[64*s +: 64] = {4'd0, port_words[s]};
    end
  end

  // CHECKS
  fifo_bounded: assert property (@(posedge clk) disable iff (!rst_n) !(push && fill == 2'(DEPTH)));

  skid_behind_port: assert property (@(posedge clk) disable iff (!rst_n) !skid_valid || vertex_valid);

  // Slots outside the keep bits can hold unknown words in four-state
  // simulation, so the beat is compared with ===.
  held_until_taken: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(vertex_valid && !vertex_ready)
    || (vertex_valid && vertex_keep == $past(vertex_keep) && vertex_data === $past(vertex_data)));

  keep_packed: assert property (@(posedge clk) disable iff (!rst_n)
    !push || (slot_valid & (slot_valid + 8'd1)) == 8'd0);

endmodule
