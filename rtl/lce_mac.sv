// ============================================================================
// lce_mac.sv  Generator multiply-accumulate lane for two hidden units
// ============================================================================

module lce_mac #(
  parameter logic [3:0] FIRST_A   = 4'd0,
  parameter logic [3:0] PROJECT_B = 4'd5,
  parameter logic [3:0] FIRST_B   = 4'd6,
  parameter logic [3:0] PROJECT_A = 4'd11
) (
  input  logic               clk,

  // Schedule chain from the previous lane
  input  logic [3:0]         slot_in,
  input  logic signed [15:0] operand_in,
  input  logic signed [25:0] chain_in,

  // Activations from the sine units
  input  logic signed [15:0] activation_a,
  input  logic signed [15:0] activation_b,

  // Weight of slot s in bits 8s+7:8s
  input  logic [95:0]        weights,

  output logic [3:0]         slot,
  output logic signed [15:0] operand,
  output logic signed [25:0] sum
);

  // ==========================================================================
  // Operand register
  // ==========================================================================

  logic [7:0] weight;

  always_ff @(posedge clk) begin
    slot <= slot_in;

    if (slot_in == PROJECT_A)
      operand <= activation_a;
    else if (slot_in == PROJECT_B)
      operand <= activation_b;
    else
      operand <= operand_in;

    if (slot_in < 4'd12)
      weight <= weights[8 * slot_in +: 8];
    else
      weight <= 8'd0;
  end

  // ==========================================================================
  // Booth rows
  // ==========================================================================

  // Radix-4 digits of the weight select 0, 1 or 2 times the operand. A
  // negative digit inverts its row, and the missing +1 goes in a fifth row.
  logic [8:0]  booth;
  logic [2:0]  triple;
  logic        negative;
  logic        single;
  logic        double;
  logic [16:0] multiple;
  logic [25:0] rows [5];

  always_comb begin
    booth   = {weight, 1'b0};
    rows[4] = '0;

    for (int j = 0; j < 4; j++) begin
      triple   = booth[2 * j +: 3];
      negative = triple[2];
      single   = triple[1] ^ triple[0];
      double   = (triple == 3'b100) || (triple == 3'b011);

      if (single)
        multiple = {operand[15], operand};
      else if (double)
        multiple = {operand, 1'b0};
      else
        multiple = '0;

      if (negative)
        multiple = ~multiple;

      rows[j]         = 26'(signed'(multiple)) << (2 * j);
      rows[4][2 * j]  = negative;
    end
  end

  // ==========================================================================
  // Carry-save reduction
  // ==========================================================================

  logic [25:0] first_sum;
  logic [25:0] first_carry;
  logic [25:0] second_sum;
  logic [25:0] second_carry;
  logic [25:0] partial_sum;
  logic [25:0] partial_carry;

  always_comb begin
    first_sum     = rows[0] ^ rows[1] ^ rows[2];
    first_carry   = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;

    second_sum    = first_sum ^ first_carry ^ rows[3];
    second_carry  = ((first_sum & first_carry) | (first_sum & rows[3]) | (first_carry & rows[3])) << 1;

    partial_sum   = second_sum ^ second_carry ^ rows[4];
    partial_carry = ((second_sum & second_carry) | (second_sum & rows[4]) | (second_carry & rows[4])) << 1;
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  // Hidden sums start from zero, projection products from the previous
  // lane's sum, so the lanes add the projection up along the chain.
  typedef enum logic [1:0] {
    BASE_ZERO,
    BASE_SUM,
    BASE_CHAIN
  } base_t;

  logic [25:0] product_sum;
  logic [25:0] product_carry;
  base_t       base_select;
  logic [25:0] base;

  always_ff @(posedge clk) begin
    product_sum   <= partial_sum;
    product_carry <= partial_carry;

    if (slot == FIRST_A || slot == FIRST_B)
      base_select <= BASE_ZERO;
    else if (slot == PROJECT_A || slot == PROJECT_B)
      base_select <= BASE_CHAIN;
    else
      base_select <= BASE_SUM;
  end

  always_comb begin
    unique case (base_select)
      BASE_SUM   : base = sum;
      BASE_CHAIN : base = chain_in;
      default    : base = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    sum <= base + product_sum + product_carry;
  end

endmodule
