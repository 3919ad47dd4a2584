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
  // Booth digits
  // ==========================================================================

  // The weight arrives one cycle ahead of its value and is recoded into
  // radix-4 Booth digits here. Bypass recodes it as 2^15 + 0j, which
  // returns the value exactly through the same pipeline.
  logic [16:0] bits_real;
  logic [16:0] bits_imag;
  logic [2:0]  code_real [8];
  logic [2:0]  code_imag [8];

  assign bits_real = {weight[15:0], 1'b0};
  assign bits_imag = {weight[31:16], 1'b0};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      code_real[k] = bits_real[2 * k +: 3];
      code_imag[k] = bits_imag[2 * k +: 3];
      if (bypass) begin
        code_real[k] = (k == 7) ? 3'b011 : 3'b000;
        code_imag[k] = 3'b000;
      end
    end
  end

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  function automatic digit_t recode(input logic [2:0] code);
    recode.negative = code[2];
    recode.one      = code[1] ^ code[0];
    recode.two      = (code == 3'b011) || (code == 3'b100);
  endfunction

  digit_t [7:0] digit_real;
  digit_t [7:0] digit_imag;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      digit_real[k] <= recode(code_real[k]);
      digit_imag[k] <= recode(code_imag[k]);
    end
  end

  // ==========================================================================
  // Booth rows
  // ==========================================================================

  // Rows of a c - b d and a d + b c. Row k of a product sits at bit 2k. Its
  // sign is folded into one inverted bit and a constant, and its negation
  // carry fills the gap below the next row.
  localparam int WIDTH = 34;

  function automatic logic [WIDTH-1:0] booth_row(input logic [15:0] data, input digit_t digit, input logic flip, input int k);
    logic [16:0] size;
    logic [16:0] term;
    size      = ({17{digit.one}} & {data[15], data}) | ({17{digit.two}} & {data, 1'b0});
    term      = (digit.negative ^ flip) ? ~size : size;
    booth_row = WIDTH'({~term[16], term[15:0]}) << (2 * k);
  endfunction

  // Sign constant of all sixteen rows, -2^17 * 21845 modulo 2^34
  localparam logic [16:0] SIGNS = 17'd109227;

  logic [WIDTH-1:0] rows [2][17];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rows[0][k]     = booth_row(value[15:0], digit_real[k], 1'b0, k);
      rows[0][k + 8] = booth_row(value[31:16], digit_imag[k], 1'b1, k);
      rows[1][k]     = booth_row(value[15:0], digit_imag[k], 1'b0, k);
      rows[1][k + 8] = booth_row(value[31:16], digit_real[k], 1'b0, k);
    end
    for (int k = 0; k < 7; k++) begin
      rows[0][k + 1][2 * k] = digit_real[k].negative;
      rows[0][k + 9][2 * k] = ~digit_imag[k].negative;
      rows[1][k + 1][2 * k] = digit_imag[k].negative;
      rows[1][k + 9][2 * k] = digit_real[k].negative;
    end
    rows[0][16] = {SIGNS, 1'b0, {1'b0, digit_real[7].negative} + {1'b0, ~digit_imag[7].negative}, 14'd0};
    rows[1][16] = {SIGNS, 1'b0, {1'b0, digit_imag[7].negative} + {1'b0, digit_real[7].negative}, 14'd0};
  end

  // ==========================================================================
  // Carry-save tree
  // ==========================================================================

  function automatic logic [2 * WIDTH - 1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum      = x ^ y ^ z;
    carry    = ((x & y) | (x & z) | (y & z)) << 1;
    compress = {carry, sum};
  endfunction

  // 17 rows to 12, 8, 6 and 4
  logic [WIDTH-1:0] level1 [2][12];
  logic [WIDTH-1:0] level2 [2][8];
  logic [WIDTH-1:0] level3 [2][6];
  logic [WIDTH-1:0] level4 [2][4];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 5; i++)
        {level1[c][2 * i + 1], level1[c][2 * i]} = compress(rows[c][3 * i], rows[c][3 * i + 1], rows[c][3 * i + 2]);
      level1[c][10] = rows[c][15];
      level1[c][11] = rows[c][16];
      for (int i = 0; i < 4; i++)
        {level2[c][2 * i + 1], level2[c][2 * i]} = compress(level1[c][3 * i], level1[c][3 * i + 1], level1[c][3 * i + 2]);
      for (int i = 0; i < 2; i++)
        {level3[c][2 * i + 1], level3[c][2 * i]} = compress(level2[c][3 * i], level2[c][3 * i + 1], level2[c][3 * i + 2]);
      level3[c][4] = level2[c][6];
      level3[c][5] = level2[c][7];
      for (int i = 0; i < 2; i++)
        {level4[c][2 * i + 1], level4[c][2 * i]} = compress(level3[c][3 * i], level3[c][3 * i + 1], level3[c][3 * i + 2]);
    end
  end

  logic [1:0][3:0][WIDTH-1:0] partial;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < 4; i++)
        partial[c][i] <= level4[c][i];
  end

  // 4 rows to 2
  logic [WIDTH-1:0] level5 [2][2];
  logic [WIDTH-1:0] pair   [2][2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      {level5[c][1], level5[c][0]} = compress(partial[c][0], partial[c][1], partial[c][2]);
      {pair[c][1], pair[c][0]}     = compress(level5[c][0], level5[c][1], partial[c][3]);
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
      total[c] = 33'(pair_q[c][0] + pair_q[c][1]);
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

  // Overflow is found from the floor alone, in parallel with the increment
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
