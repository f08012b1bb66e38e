// The gain unit turns each bin's reference magnitudes and the ramp's noise excess N into the Wiener gain
// g = max(floor(32768 S / (S + N)), min(gain_min, 32768)), or 1.0 for unity ramps and N = 0. The first stage forms
// S and the divisor S + N, a restoring division produces the 15 quotient bits (one per stage in the first three
// stages, then two per stage with all three trial subtractions side by side), and the last stage clamps.
// Every stage moves only while advance is high.
module jal_gain
  import jal_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic advance,
  input  logic in_valid,
  input  logic [15:0] in_magnitude [CHANNELS],
  input  logic [FLOOR_WIDTH-1:0] in_noise,
  input  logic [GAIN_WIDTH-1:0] in_gain_min,
  input  logic in_unity,
  output logic out_valid,
  output logic [GAIN_WIDTH-1:0] out_gain
);

  // N is at least 1 whenever the quotient is used, so the quotient is below 32768 and has 15 bits.
  localparam int DIVISOR_WIDTH = FLOOR_WIDTH + 1;
  localparam int QUOTIENT_WIDTH = GAIN_WIDTH - 1;
  localparam int SINGLE_STAGES = 3;
  localparam int LAST_DIVIDE = GAIN_LATENCY - 1;

  logic [DIVISOR_WIDTH-1:0] remainder [1:LAST_DIVIDE];
  logic [DIVISOR_WIDTH-1:0] divisor [1:LAST_DIVIDE];
  logic [DIVISOR_WIDTH+1:0] triple [2:LAST_DIVIDE];
  logic [QUOTIENT_WIDTH-1:0] quotient [2:LAST_DIVIDE];
  logic [GAIN_WIDTH-1:0] floor_gain [1:LAST_DIVIDE];
  logic unity [1:LAST_DIVIDE];
  logic [GAIN_LATENCY:1] valid_q;
  logic stage_clk;

  // The gate also opens in reset, so that the valid bits behind it are cleared whatever advance does.
  jal_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // Valid
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[GAIN_LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid_q[GAIN_LATENCY];

  // S, S + N and the clamp floor
  logic [SUM_WIDTH-1:0] reference_sum;
  logic [DIVISOR_WIDTH-1:0] divisor_sum;

  always_comb begin
    reference_sum = '0;
    divisor_sum = DIVISOR_WIDTH'(in_noise);
    for (int c = 0; c < CHANNELS; c++) begin
      reference_sum = reference_sum + SUM_WIDTH'(in_magnitude[c]);
      divisor_sum = divisor_sum + DIVISOR_WIDTH'(in_magnitude[c]);
    end
  end

  logic [DIVISOR_WIDTH-1:0] first_remainder_q;
  logic [DIVISOR_WIDTH-1:0] first_divisor_q;
  logic [GAIN_WIDTH-1:0] first_floor_gain_q;
  logic first_unity_q;

  always_ff @(posedge stage_clk) begin
    first_remainder_q <= DIVISOR_WIDTH'(reference_sum);
    first_divisor_q <= divisor_sum;
    first_floor_gain_q <= (in_gain_min > GAIN_ONE) ? GAIN_ONE : in_gain_min;
    first_unity_q <= in_unity || in_noise == '0;
  end

  assign remainder[1] = first_remainder_q;
  assign divisor[1] = first_divisor_q;
  assign floor_gain[1] = first_floor_gain_q;
  assign unity[1] = first_unity_q;

  // Division
  for (genvar k = 2; k <= LAST_DIVIDE; k++) begin : g_divide
    logic [DIVISOR_WIDTH-1:0] remainder_next;
    logic [QUOTIENT_WIDTH-1:0] quotient_next;
    logic [DIVISOR_WIDTH-1:0] remainder_q;
    logic [DIVISOR_WIDTH-1:0] divisor_q;
    logic [DIVISOR_WIDTH+1:0] triple_q;
    logic [QUOTIENT_WIDTH-1:0] quotient_q;
    logic [GAIN_WIDTH-1:0] floor_gain_q;
    logic unity_q;

    if (k < 2 + SINGLE_STAGES) begin : g_single
      logic [DIVISOR_WIDTH:0] shifted;
      logic signed [DIVISOR_WIDTH+1:0] trial;

      assign shifted = {remainder[k-1], 1'b0};
      assign trial = $signed({1'b0, shifted}) - $signed({2'b00, divisor[k-1]});
      assign remainder_next = trial[DIVISOR_WIDTH+1] ? shifted[DIVISOR_WIDTH-1:0] : trial[DIVISOR_WIDTH-1:0];

      if (k == 2) begin : g_first
        assign quotient_next = QUOTIENT_WIDTH'(!trial[DIVISOR_WIDTH+1]);
      end else begin : g_next
        assign quotient_next = {quotient[k-1][QUOTIENT_WIDTH-2:0], !trial[DIVISOR_WIDTH+1]};
      end
    end else begin : g_double
      logic [DIVISOR_WIDTH+1:0] shifted;
      logic signed [DIVISOR_WIDTH+2:0] trial_one;
      logic signed [DIVISOR_WIDTH+2:0] trial_two;
      logic signed [DIVISOR_WIDTH+2:0] trial_three;
      logic [1:0] digit;

      assign shifted = {remainder[k-1], 2'b00};
      assign trial_one = $signed({1'b0, shifted}) - $signed({3'b000, divisor[k-1]});
      assign trial_two = $signed({1'b0, shifted}) - $signed({2'b00, divisor[k-1], 1'b0});
      assign trial_three = $signed({1'b0, shifted}) - $signed({1'b0, triple[k-1]});

      always_comb begin
        if (!trial_three[DIVISOR_WIDTH+2]) begin
          digit = 2'd3;
          remainder_next = trial_three[DIVISOR_WIDTH-1:0];
        end else if (!trial_two[DIVISOR_WIDTH+2]) begin
          digit = 2'd2;
          remainder_next = trial_two[DIVISOR_WIDTH-1:0];
        end else if (!trial_one[DIVISOR_WIDTH+2]) begin
          digit = 2'd1;
          remainder_next = trial_one[DIVISOR_WIDTH-1:0];
        end else begin
          digit = 2'd0;
          remainder_next = shifted[DIVISOR_WIDTH-1:0];
        end
      end

      assign quotient_next = {quotient[k-1][QUOTIENT_WIDTH-3:0], digit};
    end

    if (k == 2) begin : g_triple
      always_ff @(posedge stage_clk) begin
        triple_q <= (DIVISOR_WIDTH+2)'(divisor[k-1]) + {1'b0, divisor[k-1], 1'b0};
      end
    end else begin : g_carry
      always_ff @(posedge stage_clk) begin
        triple_q <= triple[k-1];
      end
    end

    always_ff @(posedge stage_clk) begin
      remainder_q <= remainder_next;
      divisor_q <= divisor[k-1];
      quotient_q <= quotient_next;
      floor_gain_q <= floor_gain[k-1];
      unity_q <= unity[k-1];
    end

    assign remainder[k] = remainder_q;
    assign divisor[k] = divisor_q;
    assign triple[k] = triple_q;
    assign quotient[k] = quotient_q;
    assign floor_gain[k] = floor_gain_q;
    assign unity[k] = unity_q;
  end

  // Clamp
  always_ff @(posedge stage_clk) begin
    if (unity[LAST_DIVIDE]) begin
      out_gain <= GAIN_ONE;
    end else if (GAIN_WIDTH'(quotient[LAST_DIVIDE]) > floor_gain[LAST_DIVIDE]) begin
      out_gain <= GAIN_WIDTH'(quotient[LAST_DIVIDE]);
    end else begin
      out_gain <= floor_gain[LAST_DIVIDE];
    end
  end

endmodule
