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
  input  logic [25:0]        chain_in,
  input  logic [1:0]         chain_carries_in,

  // Activations from the sine units
  input  logic signed [15:0] activation_a,
  input  logic signed [15:0] activation_b,

  // Weight of slot s in bits 8s+7:8s
  input  logic [95:0]        weights,

  output logic [3:0]         slot,
  output logic signed [15:0] operand,
  output logic [25:0]        sum,
  output logic [1:0]         sum_carries
);

  // ==========================================================================
  // Operand register
  // ==========================================================================

  logic [7:0] weight_in;
  logic [7:0] weight;

  always_comb begin
    weight_in = '0;
    for (int s = 0; s < 12; s++)
      weight_in = weight_in | (slot_in == 4'(s) ? weights[8 * s +: 8] : 8'd0);
  end

  always_ff @(posedge clk) begin
    slot   <= slot_in;
    weight <= weight_in;

    if (slot_in == PROJECT_A)
      operand <= activation_a;
    else if (slot_in == PROJECT_B)
      operand <= activation_b;
    else
      operand <= operand_in;
  end

  // ==========================================================================
  // Booth rows
  // ==========================================================================

  // Radix-4 digits of the weight select 0, 1 or 2 times the operand. A
  // negative row is inverted and its +1 goes in a fifth row. Each row
  // carries its sign inverted instead of sign extension, and the fifth row
  // holds the constant that this leaves, -(2^16 + 2^18 + 2^20 + 2^22).
  localparam logic [25:0] SIGN_CONSTANT = 26'h3AB0000;

  logic [8:0]  booth;
  logic [2:0]  triple;
  logic [16:0] multiple;
  logic [25:0] rows [5];

  always_comb begin
    booth   = {weight, 1'b0};
    rows[4] = SIGN_CONSTANT;

    for (int j = 0; j < 4; j++) begin
      triple = booth[2 * j +: 3];

      if (triple[1] ^ triple[0])
        multiple = {operand[15], operand};
      else if (triple == 3'b100 || triple == 3'b011)
        multiple = {operand, 1'b0};
      else
        multiple = '0;

      if (triple[2])
        multiple = ~multiple;

      multiple[16]   = ~multiple[16];
      rows[j]        = 26'(multiple) << (2 * j);
      rows[4][2 * j] = triple[2];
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

  // Bits 25:23 of the partial sum are set for every operand and weight, by
  // the sign constant alone, so they are not registered.
  logic [22:0] product_sum;
  logic [25:0] product_carry;
  base_t       base_select;

  always_ff @(posedge clk) begin
    product_sum   <= partial_sum[22:0];
    product_carry <= partial_carry;

    if (slot == FIRST_A || slot == FIRST_B)
      base_select <= BASE_ZERO;
    else if (slot == PROJECT_A || slot == PROJECT_B)
      base_select <= BASE_CHAIN;
    else
      base_select <= BASE_SUM;
  end

  // The sum is held as two 13-bit halves. The two carries out of the low
  // half enter the high half one cycle later, so the value of a sum is
  // sum + (sum_carries[0] + sum_carries[1]) * 2^13, modulo 2^26.
  logic [12:0] base_low;
  logic [12:0] base_high;
  logic [1:0]  base_carries;
  logic [12:0] low_sum;
  logic [13:0] low_carry;
  logic [13:0] low_total;
  logic [12:0] high_sum;
  logic [11:0] high_majority;
  logic [12:0] high_carry;
  logic [12:0] high_total;

  always_comb begin
    unique case (base_select)
      BASE_SUM : begin
        base_low     = sum[12:0];
        base_high    = sum[25:13];
        base_carries = sum_carries;
      end
      BASE_CHAIN : begin
        base_low     = chain_in[12:0];
        base_high    = chain_in[25:13];
        base_carries = chain_carries_in;
      end
      default : begin
        base_low     = '0;
        base_high    = '0;
        base_carries = '0;
      end
    endcase

    low_sum   = base_low ^ product_sum[12:0] ^ product_carry[12:0];
    low_carry = {(base_low & product_sum[12:0]) | (base_low & product_carry[12:0]) | (product_sum[12:0] & product_carry[12:0]), 1'b0};
    low_total = {1'b0, low_sum} + {1'b0, low_carry[12:0]};

    high_sum      = base_high ^ {3'b111, product_sum[22:13]} ^ product_carry[25:13];
    high_majority = (base_high[11:0] & {2'b11, product_sum[22:13]}) | (base_high[11:0] & product_carry[24:13]) | ({2'b11, product_sum[22:13]} & product_carry[24:13]);
    high_carry    = {high_majority, base_carries[0]};
    high_total    = high_sum + high_carry + 13'(base_carries[1]);
  end

  always_ff @(posedge clk) begin
    sum         <= {high_total, low_total[12:0]};
    sum_carries <= {low_carry[13], low_total[13]};
  end

endmodule
