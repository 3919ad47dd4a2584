// ============================================================================
// lce_kernel_w8.sv  W8 twiddle multiplier on constant magnitudes
// ============================================================================

module lce_kernel_w8 (
  input  logic        clk,
  input  logic        inverse,
  input  logic [1:0]  exponent,
  input  logic [31:0] value,
  output logic [31:0] product
);

  // ==========================================================================
  // Operands
  // ==========================================================================

  // W8^e has the magnitudes 32767 and 23170 of the quarter-wave table, so
  // each component is a constant times a signed sum of the input's parts.
  // The sum is formed here and its sign is applied to the constant's terms.
  logic signed [17:0] a;
  logic signed [17:0] b;
  logic signed [17:0] operand_real;
  logic signed [17:0] operand_imag;
  logic               negate_real;
  logic               negate_imag;

  assign a = 18'($signed(value[15:0]));
  assign b = 18'($signed(value[31:16]));

  always_comb begin
    case ({inverse, exponent})
      3'b0_01: begin
        operand_real = a + b;
        operand_imag = a - b;
        negate_real  = 1'b0;
        negate_imag  = 1'b1;
      end
      3'b0_10: begin
        operand_real = b;
        operand_imag = a;
        negate_real  = 1'b0;
        negate_imag  = 1'b1;
      end
      3'b0_11: begin
        operand_real = a - b;
        operand_imag = a + b;
        negate_real  = 1'b1;
        negate_imag  = 1'b1;
      end
      3'b1_01: begin
        operand_real = a - b;
        operand_imag = a + b;
        negate_real  = 1'b0;
        negate_imag  = 1'b0;
      end
      3'b1_10: begin
        operand_real = b;
        operand_imag = a;
        negate_real  = 1'b1;
        negate_imag  = 1'b0;
      end
      3'b1_11: begin
        operand_real = a + b;
        operand_imag = a - b;
        negate_real  = 1'b1;
        negate_imag  = 1'b0;
      end
      default: begin
        operand_real = a;
        operand_imag = b;
        negate_real  = 1'b0;
        negate_imag  = 1'b0;
      end
    endcase
  end

  logic [1:0][17:0] operand_q;
  logic [1:0]       negate_q;
  logic             diagonal_q;

  always_ff @(posedge clk) begin
    operand_q[0] <= operand_real;
    operand_q[1] <= operand_imag;
    negate_q[0]  <= negate_real;
    negate_q[1]  <= negate_imag;
    diagonal_q   <= exponent[0];
  end

  // ==========================================================================
  // Constant products
  // ==========================================================================

  // Signed-digit terms: 23170 = 2^15 - 2^13 - 2^11 + 2^9 + 2^7 + 2^1, and
  // 32767 = 2^15 - 2^0. A negative term is the inverted operand plus one at
  // its shift, and the ones are gathered in the last row.
  localparam int WIDTH = 33;

  function automatic logic [WIDTH-1:0] term(input logic [17:0] operand, input logic negative, input int offset);
    logic [WIDTH-1:0] extended;
    extended = WIDTH'($signed(operand));
    term     = (negative ? ~extended : extended) << offset;
  endfunction

  function automatic logic [2 * WIDTH - 1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum      = x ^ y ^ z;
    carry    = ((x & y) | (x & z) | (y & z)) << 1;
    compress = {carry, sum};
  endfunction

  logic [WIDTH-1:0] rows   [2][7];
  logic [WIDTH-1:0] level1 [2][5];
  logic [WIDTH-1:0] level2 [2][4];
  logic [WIDTH-1:0] level3 [2][3];
  logic [WIDTH-1:0] pair   [2][2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (diagonal_q) begin
        rows[c][0] = term(operand_q[c], negate_q[c], 15);
        rows[c][1] = term(operand_q[c], ~negate_q[c], 13);
        rows[c][2] = term(operand_q[c], ~negate_q[c], 11);
        rows[c][3] = term(operand_q[c], negate_q[c], 9);
        rows[c][4] = term(operand_q[c], negate_q[c], 7);
        rows[c][5] = term(operand_q[c], negate_q[c], 1);
        rows[c][6] = negate_q[c] ? WIDTH'(17'h08282) : WIDTH'(17'h02800);
      end else begin
        rows[c][0] = term(operand_q[c], negate_q[c], 15);
        rows[c][1] = term(operand_q[c], ~negate_q[c], 0);
        rows[c][2] = '0;
        rows[c][3] = '0;
        rows[c][4] = '0;
        rows[c][5] = '0;
        rows[c][6] = negate_q[c] ? WIDTH'(17'h08000) : WIDTH'(17'h00001);
      end
      {level1[c][1], level1[c][0]} = compress(rows[c][0], rows[c][1], rows[c][2]);
      {level1[c][3], level1[c][2]} = compress(rows[c][3], rows[c][4], rows[c][5]);
      level1[c][4] = rows[c][6];
      {level2[c][1], level2[c][0]} = compress(level1[c][0], level1[c][1], level1[c][2]);
      level2[c][2] = level1[c][3];
      level2[c][3] = level1[c][4];
      {level3[c][1], level3[c][0]} = compress(level2[c][0], level2[c][1], level2[c][2]);
      level3[c][2] = level2[c][3];
      {pair[c][1], pair[c][0]} = compress(level3[c][0], level3[c][1], level3[c][2]);
    end
  end

  logic [1:0][1:0][WIDTH-1:0] pair_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < 2; i++)
        pair_q[c][i] <= pair[c][i];
  end

  // ==========================================================================
  // Carry propagation
  // ==========================================================================

  // Division by 2^15 keeps the floor and a round-half-even increment
  logic [32:0]      total [2];
  logic [1:0][17:0] floor_q;
  logic [1:0]       up_q;

  always_comb begin
    for (int c = 0; c < 2; c++)
      total[c] = pair_q[c][0] + pair_q[c][1];
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      floor_q[c] <= total[c][32:15];
      up_q[c]    <= total[c][14] & (total[c][15] | (|total[c][13:0]));
    end
  end

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  function automatic logic [15:0] round_saturate(input logic [17:0] floor_value, input logic up);
    logic high;
    logic low;
    high = ~floor_value[17] & (floor_value[16] | floor_value[15] | (up & (&floor_value[14:0])));
    low  = floor_value[17] & ~(floor_value[16] & floor_value[15]);
    if (high)
      round_saturate = 16'h7FFF;
    else if (low)
      round_saturate = 16'h8000;
    else
      round_saturate = floor_value[15:0] + 16'(up);
  endfunction

  always_ff @(posedge clk) begin
    product <= {round_saturate(floor_q[1], up_q[1]), round_saturate(floor_q[0], up_q[0])};
  end

endmodule
