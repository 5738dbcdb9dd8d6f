// Interpolation fraction |d0| / (|d0| + |d1|) to 12 bits, one quotient bit a stage.
module divider_lane #(
  parameter int PAYLOAD_WIDTH = 21
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     advance,

  input  logic                     in_valid,
  input  logic [15:0]              in_d0,
  input  logic [15:0]              in_d1,
  input  logic [PAYLOAD_WIDTH-1:0] in_payload,

  output logic                     out_valid,
  output logic [11:0]              out_fraction,
  output logic [PAYLOAD_WIDTH-1:0] out_payload
);

  localparam int STEPS = 12;

  // CLOCK GATE
  logic        lane_clk;
  logic [13:0] stage_valid;   // input, magnitudes, twelve quotient stages

  clock_gate gate (
    .clk         (clk),
    .enable      (advance & (in_valid | (|stage_valid))),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 14'd0;
    end else begin
      stage_valid <= {stage_valid[12:0], in_valid};
    end
  end

  // INPUT REGISTER
  // The records arrive from across the macro column, so they are registered
  // before any logic.
  logic [15:0]              input_d0;
  logic [15:0]              input_d1;
  logic [PAYLOAD_WIDTH-1:0] input_payload;

  always_ff @(posedge lane_clk) begin
    input_d0      <= in_d0;
    input_d1      <= in_d1;
    input_payload <= in_payload;
  end

  // MAGNITUDES
  // d0 and d1 have opposite signs on a crossing, so |d0| + |d1| is d0 - d1
  // with both inverted when d0 is negative.
  logic [15:0]              sign_mask;
  logic [15:0]              numerator;
  logic [15:0]              divisor;
  logic [PAYLOAD_WIDTH-1:0] magnitude_payload;

  assign sign_mask = {16{input_d0[15]}};

  always_ff @(posedge lane_clk) begin
    numerator         <= input_d0[15] ? 16'd0 - input_d0 : input_d0;
    divisor           <= (input_d0 ^ sign_mask) - (input_d1 ^ sign_mask);
    magnitude_payload <= input_payload;
  end

  // QUOTIENT STAGES
  // Non-restoring division: a negative remainder adds the divisor back in
  // the next stage instead of being restored in its own, so no stage selects
  // after its adder. The quotient bits are those of restoring division, and
  // a zero d1 gives 4095 without a separate clamp.
  //
  // Synthesis builds each adder as one ripple chain, and 17 bits of it did
  // not fit the cycle. A stage adds the low 9 bits and forms bits 16:9 for
  // both carries, and the next stage picks them with the registered carry.
  // The sign that a stage picks is the quotient bit of the stage before.
  logic [STEPS-1:0][8:0]             remainder_low;
  logic [STEPS-1:0][7:0]             remainder_high;
  logic [STEPS-1:0][7:0]             remainder_high_carried;
  logic [STEPS-1:0]                  remainder_carry;
  logic [STEPS-1:0][15:0]            step_divisor;
  logic [STEPS:0][PAYLOAD_WIDTH-1:0] step_payload;

  assign remainder_low[0]          = numerator[8:0];
  assign remainder_high[0]         = {1'b0, numerator[15:9]};
  assign remainder_high_carried[0] = {1'b0, numerator[15:9]};
  assign remainder_carry[0]        = 1'b0;
  assign step_divisor[0]           = divisor;
  assign step_payload[0]           = magnitude_payload;

  for (genvar s = 0; s < STEPS; s++) begin : step
    logic [16:0] remainder;
    logic        negative;
    logic [16:0] shifted;
    logic [16:0] operand;
    logic [9:0]  low_sum;
    logic [7:0]  high_sum;
    logic [8:0]  high_carried;   // bits 8:1 hold the sum with a carry in

    // Subtraction adds the inverted divisor, and its carry-in sits in the
    // free low bit of the shifted remainder.
    assign remainder    = {remainder_carry[s] ? remainder_high_carried[s] : remainder_high[s], remainder_low[s]};
    assign negative     = remainder[16];
    assign shifted      = {remainder[15:0], ~negative};
    assign operand      = {17{~negative}} ^ 17'(step_divisor[s]);
    assign low_sum      = {1'b0, shifted[8:0]} + {1'b0, operand[8:0]};
    assign high_sum     = shifted[16:9] + operand[16:9];
    assign high_carried = {shifted[16:9], 1'b1} + {operand[16:9], 1'b1};

    always_ff @(posedge lane_clk) begin
      step_payload[s+1] <= step_payload[s];
    end

    if (s < STEPS - 1) begin : carry
      always_ff @(posedge lane_clk) begin
        remainder_low[s+1]          <= low_sum[8:0];
        remainder_high[s+1]         <= high_sum;
        remainder_high_carried[s+1] <= high_carried[8:1];
        remainder_carry[s+1]        <= low_sum[9];
        step_divisor[s+1]           <= step_divisor[s];
      end
    end
  end

  // The last stage keeps only the two candidate signs.
  logic last_sign;
  logic last_sign_carried;
  logic last_carry;

  always_ff @(posedge lane_clk) begin
    last_sign         <= step[STEPS-1].high_sum[7];
    last_sign_carried <= step[STEPS-1].high_carried[8];
    last_carry        <= step[STEPS-1].low_sum[9];
  end

  // QUOTIENT BITS
  for (genvar s = 1; s < STEPS; s++) begin : digit
    logic [s-1:0] bits;   // steps 0 to s-1, most significant first

    if (s == 1) begin : first
      always_ff @(posedge lane_clk) begin
        bits <= ~step[1].negative;
      end
    end else begin : later
      always_ff @(posedge lane_clk) begin
        bits <= {digit[s-1].bits, ~step[s].negative};
      end
    end
  end

  // OUTPUT
  assign out_valid    = stage_valid[13];
  assign out_fraction = {digit[STEPS-1].bits, ~(last_carry ? last_sign_carried : last_sign)};
  assign out_payload  = step_payload[STEPS];

endmodule
