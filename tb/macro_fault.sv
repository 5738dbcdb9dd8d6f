`timescale 1ns/1ps

// A stuck bit is given by +macro_fault=MACRO.ADDRESS.BIT.VALUE.FIRST.LAST, several joined by
// any character other than a digit. FIRST and LAST count the BIST runs that the macro has
// entered, from 1, and the bit is stuck on reads from the start of run FIRST to the start of
// run LAST + 1. +macro_sweep=FIRST sticks one bit of macro n at 1 in BIST run FIRST + n alone,
// bit n at address 10 n, so that each macro in turn is the only one to fail. +macro_report
// prints the BIST accesses that the macro took.
module macro_fault #(
  parameter int WIDTH = 32
) (
  input  logic             bist_en,
  input  logic             write_clk,
  input  logic             write,
  input  logic [7:0]       write_address,
  input  logic             read_clk,
  input  logic             read,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] core_data,
  output logic [WIDTH-1:0] data
);

  localparam int MAX_FAULTS = 8;

  string path;
  string name;
  int number = -1;
  int faults = 0;
  int fault_address [MAX_FAULTS];
  int fault_bit [MAX_FAULTS];
  int fault_value [MAX_FAULTS];
  int fault_first [MAX_FAULTS];
  int fault_last [MAX_FAULTS];
  int runs = 0;
  int sweep_first;
  bit report = 1'b0;
  logic [7:0] read_address = '0;
  logic [WIDTH-1:0] stuck_mask = '0;
  logic [WIDTH-1:0] stuck_value = '0;

  int bist_writes = 0;
  int bist_reads = 0;
  bit [255:0] written = '0;
  bit [255:0] checked = '0;

  // MACRO NUMBER
  // The wrapper's instance name stands before u_macro, as C2 or E3b, in the RTL and in a
  // flattened netlist alike. The sign-off's gate-level netlist names each macro instance u_ and
  // its flattened name, which puts u_ before the case tables' wrappers (u_C2.u_macro), so a
  // leading u_ is dropped.
  function automatic int macro_number(string wrapper);
    int index;
    if (wrapper.len() < 2)
      return -1;
    index = wrapper[1] - "0";
    case (wrapper[0])
      "P": return wrapper.len() == 2 ? index : -1;
      "C": return wrapper.len() == 2 ? 20 + index : -1;
      "E": return wrapper.len() == 3 ? 4 + 2 * index + (wrapper[2] == "b") : -1;
      default: return -1;
    endcase
  endfunction

  function automatic string wrapper_name(string text);
    int finish;
    int start;
    finish = -1;
    for (int i = 0; i + 7 <= text.len(); i++)
      if (text.substr(i, i + 6) == "u_macro")
        finish = i - 2;
    if (finish < 0)
      return "";
    start = finish;
    while (start > 0 && text[start - 1] != "." && text[start - 1] != "\\" && text[start - 1] != " ")
      start--;
    if (finish - start >= 2 && text.substr(start, start + 1) == "u_")
      start += 2;
    return text.substr(start, finish);
  endfunction

  // FAULT LIST
  initial begin
    string list;
    int value [6];
    int count;
    bit digits;
    path = $sformatf("%m");
    name = wrapper_name(path);
    number = macro_number(name);
    report = $test$plusargs("macro_report");
    if ($value$plusargs("macro_sweep=%d", sweep_first) && number >= 0) begin
      fault_address[0] = 10 * number;
      fault_bit[0] = number;
      fault_value[0] = 1;
      fault_first[0] = sweep_first + number;
      fault_last[0] = sweep_first + number;
      faults = 1;
    end
    if ($value$plusargs("macro_fault=%s", list)) begin
      count = 0;
      digits = 1'b0;
      value = '{default: 0};
      for (int i = 0; i <= list.len(); i++) begin
        if (i < list.len() && list[i] >= "0" && list[i] <= "9") begin
          value[count] = value[count] * 10 + (list[i] - "0");
          digits = 1'b1;
        end else if (digits) begin
          digits = 1'b0;
          count++;
          if (count == 6) begin
            if (value[0] == number && faults < MAX_FAULTS) begin
              fault_address[faults] = value[1];
              fault_bit[faults] = value[2];
              fault_value[faults] = value[3];
              fault_first[faults] = value[4];
              fault_last[faults] = value[5];
              faults++;
            end
            count = 0;
            value = '{default: 0};
          end
        end
      end
    end
  end

  // BIST RUNS
  // A random start can raise the enable before reset has acted (at power-on in the gate-level
  // runs), which would arm that macro's stuck bits one run early. A rise only counts once a clock
  // edge has seen the enable low.
  bit enable_low_seen = 1'b0;

  always @(posedge write_clk)
    if (bist_en == 1'b0)
      enable_low_seen <= 1'b1;

  always @(posedge bist_en)
    if (enable_low_seen)
      runs = runs + 1;

  always @(posedge write_clk)
    if (bist_en && write) begin
      bist_writes <= bist_writes + 1;
      written[write_address] <= 1'b1;
    end

  always @(posedge read_clk) begin
    if (read)
      read_address <= address;
    if (bist_en && read) begin
      bist_reads <= bist_reads + 1;
      checked[address] <= 1'b1;
    end
  end

  // STUCK BITS
  always_comb begin
    stuck_mask = '0;
    stuck_value = '0;
    for (int f = 0; f < faults; f++)
      if (runs >= fault_first[f] && runs <= fault_last[f] && read_address == 8'(fault_address[f])) begin
        stuck_mask[fault_bit[f]] = 1'b1;
        stuck_value[fault_bit[f]] = fault_value[f][0];
      end
  end

  assign data = (core_data & ~stuck_mask) | (stuck_value & stuck_mask);

  final begin
    if (report)
      $display("MACRO %0d %s bist writes %0d reads %0d addresses written %0d read %0d", number, name,
               bist_writes, bist_reads, $countones(written), $countones(checked));
  end

endmodule
