// ============================================================================
// lce_bf16_mul.sv  Three-stage BF16 multiplier, round to nearest even
// ============================================================================

module lce_bf16_mul (
  input  logic        clk,
  input  logic        enable,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] product
);

  // ==========================================================================
  // Stage 1: classes, partial products, exponent sum
  // ==========================================================================

  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic [7:0] significand_a;
  logic [7:0] significand_b;
  logic       zero_a;
  logic       zero_b;
  logic       infinite_a;
  logic       infinite_b;
  logic       nan_a;
  logic       nan_b;

  assign exponent_a    = a[14:7];
  assign exponent_b    = b[14:7];
  assign significand_a = {1'b1, a[6:0]};
  assign significand_b = {1'b1, b[6:0]};
  assign zero_a        = exponent_a == 8'h00;
  assign zero_b        = exponent_b == 8'h00;
  assign infinite_a    = exponent_a == 8'hFF && a[6:0] == 7'd0;
  assign infinite_b    = exponent_b == 8'hFF && b[6:0] == 7'd0;
  assign nan_a         = exponent_a == 8'hFF && a[6:0] != 7'd0;
  assign nan_b         = exponent_b == 8'hFF && b[6:0] != 7'd0;

  logic              sign_1;
  logic              nan_1;
  logic              infinite_1;
  logic              zero_1;
  logic [3:0][9:0]   part_1;
  logic signed [9:0] exponent_1;

  // The 8 x 8 product does not fit one stage at the slow corner, so stage 1
  // forms four 8 x 2 partial products and stage 2 adds them.
  always_ff @(posedge clk) begin
    if (enable) begin
      sign_1      <= a[15] ^ b[15];
      nan_1       <= nan_a | nan_b | (infinite_a & zero_b) | (infinite_b & zero_a);
      infinite_1  <= infinite_a | infinite_b;
      zero_1      <= zero_a | zero_b;
      for (int group = 0; group < 4; group++)
        part_1[group] <= significand_a * significand_b[2*group +: 2];
      exponent_1  <= $signed({2'b00, exponent_a}) + $signed({2'b00, exponent_b}) - 10'sd127;
    end
  end

  // ==========================================================================
  // Stage 2: significand product, exponent range
  // ==========================================================================

  logic              sign_2;
  logic              nan_2;
  logic              infinite_2;
  logic              zero_2;
  logic [15:0]       significands_2;
  logic [7:0]        exponent_2;
  logic [2:0]        above_2;
  logic [2:0]        below_2;

  // above_2[k] and below_2[k] tell whether exponent + k overflows or
  // underflows, for the increments k that normalization and rounding add.
  always_ff @(posedge clk) begin
    if (enable) begin
      sign_2         <= sign_1;
      nan_2          <= nan_1;
      infinite_2     <= infinite_1;
      zero_2         <= zero_1;
      significands_2 <= {6'd0, part_1[0]} + {4'd0, part_1[1], 2'd0}
                      + {2'd0, part_1[2], 4'd0} + {part_1[3], 6'd0};
      exponent_2     <= exponent_1[7:0];
      above_2[0]     <= exponent_1 >= 10'sd255;
      above_2[1]     <= exponent_1 >= 10'sd254;
      above_2[2]     <= exponent_1 >= 10'sd253;
      below_2[0]     <= exponent_1 <= 10'sd0;
      below_2[1]     <= exponent_1 <= -10'sd1;
      below_2[2]     <= exponent_1 <= -10'sd2;
    end
  end

  // ==========================================================================
  // Stage 3: round and pack
  // ==========================================================================

  logic       high;
  logic       round_high;
  logic       round_low;
  logic       carry_high;
  logic       carry_low;
  logic [6:0] fraction_high;
  logic [6:0] fraction_low;

  // Both normalizations are rounded in parallel, and the leading bit picks
  // one of them. The hidden bit stays out of the increments.
  assign high          = significands_2[15];
  assign round_high    = significands_2[7] & (significands_2[8] | |significands_2[6:0]);
  assign round_low     = significands_2[6] & (significands_2[7] | |significands_2[5:0]);
  assign carry_high    = round_high & &significands_2[14:8];
  assign carry_low     = round_low & &significands_2[13:7];
  assign fraction_high = significands_2[14:8] + {6'd0, round_high};
  assign fraction_low  = significands_2[13:7] + {6'd0, round_low};

  logic       step_0;
  logic       step_2;
  logic       step_1;
  logic [7:0] field;
  logic [6:0] fraction;
  logic       overflow;
  logic       underflow;

  assign step_0    = !high & !carry_low;
  assign step_2    = high & carry_high;
  assign step_1    = !step_0 & !step_2;
  assign fraction  = high ? fraction_high : fraction_low;
  assign overflow  = (step_0 & above_2[0]) | (step_1 & above_2[1]) | (step_2 & above_2[2]);
  assign underflow = (step_0 & below_2[0]) | (step_1 & below_2[1]) | (step_2 & below_2[2]);

  always_comb begin
    if (step_2)
      field = exponent_2 + 8'd2;
    else if (step_1)
      field = exponent_2 + 8'd1;
    else
      field = exponent_2;
  end

  logic [15:0] result;

  always_comb begin
    if (nan_2)
      result = 16'h7FC0;
    else if (infinite_2 | (!zero_2 & overflow))
      result = {sign_2, 15'h7F80};
    else if (zero_2 | underflow)
      result = {sign_2, 15'h0000};
    else
      result = {sign_2, field, fraction};
  end

  always_ff @(posedge clk) begin
    if (enable)
      product <= result;
  end

endmodule
