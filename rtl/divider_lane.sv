// Interpolation fraction |d0| / (|d0| + |d1|) to 12 bits, two quotient bits a stage.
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

  localparam int STEPS = 6;

  // CLOCK GATE
  logic       lane_clk;
  logic [8:0] stage_valid;   // input, two set-up stages, six quotient stages

  clock_gate gate (
    .clk         (clk),
    .enable      (advance & (in_valid | (|stage_valid))),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 9'd0;
    end else begin
      stage_valid <= {stage_valid[7:0], in_valid};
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
  // d0 and d1 have opposite signs on a crossing, so |d0| + |d1| is one
  // subtraction in the right order.
  logic [15:0]              numerator;
  logic [15:0]              divisor;
  logic [PAYLOAD_WIDTH-1:0] magnitude_payload;

  always_ff @(posedge lane_clk) begin
    numerator         <= input_d0[15] ? 16'd0 - input_d0 : input_d0;
    divisor           <= input_d0[15] ? input_d1 - input_d0 : input_d0 - input_d1;
    magnitude_payload <= input_payload;
  end

  // TRIPLE DIVISOR
  logic [15:0]              start_remainder;
  logic [15:0]              start_divisor;
  logic [17:0]              start_divisor_3;
  logic [PAYLOAD_WIDTH-1:0] start_payload;

  always_ff @(posedge lane_clk) begin
    start_remainder <= numerator;
    start_divisor   <= divisor;
    start_divisor_3 <= 18'(divisor) + {1'b0, divisor, 1'b0};
    start_payload   <= magnitude_payload;
  end

  // QUOTIENT STAGES
  // Radix-4 restoring division: the three trial subtractions run in
  // parallel and the largest one that stays non-negative is kept. A zero
  // d1 leaves the remainder equal to the divisor, so every digit is 3 and
  // the quotient stops at 4095 without a separate clamp.
  logic [STEPS-1:0][15:0]            remainder;
  logic [STEPS-1:0][15:0]            step_divisor;
  logic [STEPS-1:0][17:0]            step_divisor_3;
  logic [STEPS:0][PAYLOAD_WIDTH-1:0] step_payload;

  assign remainder[0]      = start_remainder;
  assign step_divisor[0]   = start_divisor;
  assign step_divisor_3[0] = start_divisor_3;
  assign step_payload[0]   = start_payload;

  for (genvar s = 0; s < STEPS; s++) begin : step
    logic [18:0]    shifted;
    logic [18:0]    trial_1;
    logic [18:0]    trial_2;
    logic [18:0]    trial_3;
    logic [1:0]     digit;
    logic [15:0]    next_remainder;
    logic [2*s+1:0] quotient;   // digits so far, most significant first

    assign shifted = {1'b0, remainder[s], 2'b00};
    assign trial_1 = shifted - 19'(step_divisor[s]);
    assign trial_2 = shifted - {2'b0, step_divisor[s], 1'b0};
    assign trial_3 = shifted - 19'(step_divisor_3[s]);

    always_comb begin
      if (!trial_3[18]) begin
        digit          = 2'd3;
        next_remainder = trial_3[15:0];
      end else if (!trial_2[18]) begin
        digit          = 2'd2;
        next_remainder = trial_2[15:0];
      end else if (!trial_1[18]) begin
        digit          = 2'd1;
        next_remainder = trial_1[15:0];
      end else begin
        digit          = 2'd0;
        next_remainder = shifted[15:0];
      end
    end

    if (s == 0) begin : first
      always_ff @(posedge lane_clk) begin
        quotient <= digit;
      end
    end else begin : later
      always_ff @(posedge lane_clk) begin
        quotient <= {step[s-1].quotient, digit};
      end
    end

    always_ff @(posedge lane_clk) begin
      step_payload[s+1] <= step_payload[s];
    end

    if (s < STEPS - 1) begin : carry
      always_ff @(posedge lane_clk) begin
        remainder[s+1]      <= next_remainder;
        step_divisor[s+1]   <= step_divisor[s];
        step_divisor_3[s+1] <= step_divisor_3[s];
      end
    end
  end

  // OUTPUT
  assign out_valid    = stage_valid[8];
  assign out_fraction = step[STEPS-1].quotient;
  assign out_payload  = step_payload[STEPS];

endmodule
