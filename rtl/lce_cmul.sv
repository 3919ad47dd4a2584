// ============================================================================
// lce_cmul.sv  Pipelined Q1.15 complex multiplier with bypass
// ============================================================================

module lce_cmul (
  input  logic        clk,
  input  logic        bypass,
  input  logic [31:0] value,
  input  logic [31:0] weight,
  output logic [31:0] product
);

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Each 16 x 16 product is split at the weight's byte boundary. The low byte
  // is unsigned, so it is widened with a zero before the signed multiply.
  logic signed [15:0] value_real;
  logic signed [15:0] value_imag;
  logic signed [8:0]  real_low;
  logic signed [7:0]  real_high;
  logic signed [8:0]  imag_low;
  logic signed [7:0]  imag_high;

  assign value_real = value[15:0];
  assign value_imag = value[31:16];
  assign real_low   = {1'b0, weight[7:0]};
  assign real_high  = weight[15:8];
  assign imag_low   = {1'b0, weight[23:16]};
  assign imag_high  = weight[31:24];

  logic signed [23:0] ac_low;
  logic signed [23:0] ac_high;
  logic signed [23:0] bd_low;
  logic signed [23:0] bd_high;
  logic signed [23:0] ad_low;
  logic signed [23:0] ad_high;
  logic signed [23:0] bc_low;
  logic signed [23:0] bc_high;

  always_ff @(posedge clk) begin
    ac_low  <= value_real * real_low;
    ac_high <= value_real * real_high;
    bd_low  <= value_imag * imag_low;
    bd_high <= value_imag * imag_high;
    ad_low  <= value_real * imag_low;
    ad_high <= value_real * imag_high;
    bc_low  <= value_imag * real_low;
    bc_high <= value_imag * real_high;
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic signed [31:0] ac;
  logic signed [31:0] bd;
  logic signed [31:0] ad;
  logic signed [31:0] bc;

  always_ff @(posedge clk) begin
    ac <= $signed({ac_high, 8'd0}) + 32'(ac_low);
    bd <= $signed({bd_high, 8'd0}) + 32'(bd_low);
    ad <= $signed({ad_high, 8'd0}) + 32'(ad_low);
    bc <= $signed({bc_high, 8'd0}) + 32'(bc_low);
  end

  // ==========================================================================
  // Sums
  // ==========================================================================

  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;

  always_ff @(posedge clk) begin
    sum_real <= ac - bd;
    sum_imag <= ad + bc;
  end

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  function automatic logic [15:0] round_saturate(input logic signed [32:0] sum);
    logic               up;
    logic signed [17:0] rounded;
    up      = sum[14] & (sum[15] | (|sum[13:0]));
    rounded = $signed(sum[32:15]) + $signed({17'd0, up});
    if (rounded > 18'sd32767)
      round_saturate = 16'h7FFF;
    else if (rounded < -18'sd32768)
      round_saturate = 16'h8000;
    else
      round_saturate = rounded[15:0];
  endfunction

  // Bypass keeps the multiplier's latency
  logic [31:0] bypass_delay [3];

  always_ff @(posedge clk) begin
    bypass_delay[0] <= value;
    bypass_delay[1] <= bypass_delay[0];
    bypass_delay[2] <= bypass_delay[1];
  end

  always_ff @(posedge clk) begin
    if (bypass)
      product <= bypass_delay[2];
    else
      product <= {round_saturate(sum_imag), round_saturate(sum_real)};
  end

endmodule
