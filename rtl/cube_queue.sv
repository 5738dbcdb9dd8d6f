// Queue of cube pairs for one emit lane.
module cube_queue #(
  parameter int DEPTH = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // WRITE, cube A from the even voxel lane and cube B from the odd one
  input  logic                  write,
  input  logic [1:0]            write_valid,
  input  logic [1:0][7:0]       write_code,
  input  logic [5:0]            write_x,           // cube A
  input  logic [5:0]            write_y,
  input  logic [5:0]            write_z,
  input  logic                  write_parity,
  input  logic [1:0]            write_face,
  input  logic [7:0]            write_face_seq,    // face number of the first face cube in the pair
  input  logic [11:0][16:0]     write_index_a,
  input  logic [7:0][16:0]      write_index_b,     // edges 0, 1, 2, 3, 5, 7, 9, 11 of cube B

  // CASE-TABLE FETCH
  output logic                  fetch_valid,
  output logic [7:0]            fetch_code,
  input  logic                  fetch_take,

  // HEAD CUBE
  output logic                  head_valid,
  output logic [5:0]            head_x,
  output logic [5:0]            head_y,
  output logic [5:0]            head_z,
  output logic                  head_parity,
  output logic                  head_face,
  output logic [7:0]            head_face_seq,
  output logic [7:0]            head_code,
  output logic [11:0][16:0]     head_edge_index,
  input  logic                  head_take,

  output logic [$clog2(DEPTH+1)-1:0] used,
  output logic [$clog2(DEPTH+1)-1:0] used_next,  // after this cycle's write and pop
  output logic [1:0]            busy               // by parity
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH+1);

  // STORAGE
  logic [DEPTH-1:0]                occupied;
  logic [DEPTH-1:0][1:0]           entry_valid;
  logic [DEPTH-1:0][1:0][7:0]      entry_code;
  logic [DEPTH-1:0][17:0]          entry_position; // z, y, x of cube A
  logic [DEPTH-1:0]                entry_parity;
  logic [DEPTH-1:0][1:0]           entry_face;
  logic [DEPTH-1:0][7:0]           entry_face_seq;
  logic [DEPTH-1:0][11:0][16:0]    entry_index_a;
  logic [DEPTH-1:0][7:0][16:0]     entry_index_b;

  logic [PW-1:0] write_pointer;
  logic [PW-1:0] head_pointer;
  logic [PW-1:0] fetch_pointer;
  logic          head_a_done;      // cube A of the head pair has left
  logic          fetch_a_done;
  logic [CW-1:0] fetch_used;       // pairs from the fetch point to the tail

  function automatic logic [PW-1:0] next_pointer(input logic [PW-1:0] pointer);
    return (pointer == PW'(DEPTH - 1)) ? '0 : pointer + PW'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (write) begin
      entry_valid[write_pointer]    <= write_valid;
      entry_code[write_pointer]     <= write_code;
      entry_position[write_pointer] <= {write_z, write_y, write_x};
      entry_parity[write_pointer]   <= write_parity;
      entry_face[write_pointer]     <= write_face;
      entry_face_seq[write_pointer] <= write_face_seq;
      entry_index_a[write_pointer]  <= write_index_a;
      entry_index_b[write_pointer]  <= write_index_b;
    end
  end

  // FETCH POINT
  logic fetch_on_b;
  logic fetch_pop;

  assign fetch_valid = (fetch_used != '0);
  assign fetch_on_b  = fetch_a_done | ~entry_valid[fetch_pointer][0];
  assign fetch_code  = entry_code[fetch_pointer][fetch_on_b];
  assign fetch_pop   = fetch_take & (fetch_on_b | ~entry_valid[fetch_pointer][1]);

  // HEAD
  logic        head_on_b;
  logic        head_pop;
  logic [17:0] head_position;

  assign head_valid    = (used != '0);
  assign head_on_b     = head_a_done | ~entry_valid[head_pointer][0];
  assign head_pop      = head_take & (head_on_b | ~entry_valid[head_pointer][1]);
  assign head_position = entry_position[head_pointer];
  assign head_x        = head_position[5:0] + {5'd0, head_on_b};
  assign head_y        = head_position[11:6];
  assign head_z        = head_position[17:12];
  assign head_parity   = entry_parity[head_pointer];
  assign head_face     = entry_face[head_pointer][head_on_b];
  assign head_code     = entry_code[head_pointer][head_on_b];
  assign head_face_seq = entry_face_seq[head_pointer]
                       + {7'd0, head_on_b & entry_face[head_pointer][0]};

  // Cube B shares its edges 4, 6, 8 and 10 with edges 5, 7, 9 and 11 of cube A
  // whenever B is at x >= 2. At x = 1 those edges are face edges and carry no
  // local index.
  always_comb begin
    head_edge_index = entry_index_a[head_pointer];
    if (head_on_b) begin
      for (int e = 0; e < 4; e++) begin
        head_edge_index[e] = entry_index_b[head_pointer][e];
      end
      head_edge_index[4]  = entry_index_a[head_pointer][5];
      head_edge_index[5]  = entry_index_b[head_pointer][4];
      head_edge_index[6]  = entry_index_a[head_pointer][7];
      head_edge_index[7]  = entry_index_b[head_pointer][5];
      head_edge_index[8]  = entry_index_a[head_pointer][9];
      head_edge_index[9]  = entry_index_b[head_pointer][6];
      head_edge_index[10] = entry_index_a[head_pointer][11];
      head_edge_index[11] = entry_index_b[head_pointer][7];
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied      <= '0;
      write_pointer <= '0;
      head_pointer  <= '0;
      fetch_pointer <= '0;
      head_a_done   <= 1'b0;
      fetch_a_done  <= 1'b0;
      used          <= '0;
      fetch_used    <= '0;
    end else begin
      if (write) begin
        write_pointer <= next_pointer(write_pointer);
      end

      if (head_pop) begin
        head_pointer <= next_pointer(head_pointer);
        head_a_done  <= 1'b0;
      end else if (head_take) begin
        head_a_done  <= 1'b1;
      end

      if (fetch_pop) begin
        fetch_pointer <= next_pointer(fetch_pointer);
        fetch_a_done  <= 1'b0;
      end else if (fetch_take) begin
        fetch_a_done  <= 1'b1;
      end

      for (int i = 0; i < DEPTH; i++) begin
        if (write && write_pointer == PW'(i)) begin
          occupied[i] <= 1'b1;
        end else if (head_pop && head_pointer == PW'(i)) begin
          occupied[i] <= 1'b0;
        end
      end

      used       <= used_next;
      fetch_used <= fetch_used + CW'(write) - CW'(fetch_pop);
    end
  end

  assign used_next = used + CW'(write) - CW'(head_pop);

  // PARITY IN USE
  always_comb begin
    busy = '0;
    for (int i = 0; i < DEPTH; i++) begin
      busy[entry_parity[i]] = busy[entry_parity[i]] | occupied[i];
    end
  end

  // CHECKS
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !write || used != CW'(DEPTH) || head_pop);
  head_take_when_valid : assert property (@(posedge clk) disable iff (!rst_n)
    !head_take || head_valid);
  fetch_take_when_valid : assert property (@(posedge clk) disable iff (!rst_n)
    !fetch_take || fetch_valid);
  fetch_ahead_of_head : assert property (@(posedge clk) disable iff (!rst_n)
    fetch_used <= used);

endmodule
