// ============================================================================
// lce_kernel_stage.sv  Delay-feedback stage with halving radix-2 butterfly
// ============================================================================

module lce_kernel_stage #(
  parameter int SPAN = 16
) (
  input  logic        clk,
  input  logic        inverse,
  input  logic        bottom,
  input  logic        rotate,
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  // ==========================================================================
  // Delay line
  // ==========================================================================

  logic [SPAN-1:0][31:0] delay;
  logic [31:0]           head;
  logic [31:0]           feed;

  assign head = delay[SPAN - 1];

  always_ff @(posedge clk) begin
    delay[0] <= feed;
    for (int i = 1; i < SPAN; i++)
      delay[i] <= delay[i - 1];
  end

  // ==========================================================================
  // Butterfly
  // ==========================================================================

  // Halving sums round half to even. The rounding increment of a sum fits
  // the adder's carry-in. That of a difference can reach two, so it enters
  // through one carry-save level.
  function automatic logic [15:0] half_sum(input logic [15:0] upper, input logic [15:0] lower);
    logic carry;
    carry    = (upper[0] & lower[0]) | ((upper[0] ^ lower[0]) & (upper[1] ^ lower[1]));
    half_sum = {upper[15], upper[15:1]} + {lower[15], lower[15:1]} + 16'(carry);
  endfunction

  function automatic logic [15:0] half_difference(input logic [15:0] upper, input logic [15:0] lower);
    logic        carry;
    logic        odd;
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] third;
    carry  = upper[0] | ~lower[0];
    odd    = (upper[0] ^ lower[0]) & (upper[1] ^ ~lower[1] ^ carry);
    first  = {upper[15], upper[15:1]};
    second = ~{lower[15], lower[15:1]};
    third  = {14'd0, carry & odd, carry ^ odd};
    half_difference = (first ^ second ^ third) + (((first & second) | (first & third) | (second & third)) << 1);
  endfunction

  // Saturating negation
  function automatic logic [15:0] negate(input logic [15:0] value);
    negate = (value == 16'h8000) ? 16'h7FFF : 16'(-value);
  endfunction

  logic [15:0] head_real;
  logic [15:0] head_imag;
  logic [15:0] data_real;
  logic [15:0] data_imag;

  assign head_real = head[15:0];
  assign head_imag = head[31:16];
  assign data_real = data_in[15:0];
  assign data_imag = data_in[31:16];

  // Quarter turn, -j forward and +j inverse
  logic [31:0] rotated;

  assign rotated = inverse ? {head_real, negate(head_imag)} : {negate(head_real), head_imag};

  // The lower input completes a butterfly, so the sum leaves and the
  // difference waits one span. An upper input is stored, and the previous
  // difference leaves, turned a quarter where the pair asks for it.
  logic [31:0] result;

  always_comb begin
    if (bottom) begin
      result = {half_sum(head_imag, data_imag), half_sum(head_real, data_real)};
      feed   = {half_difference(head_imag, data_imag), half_difference(head_real, data_real)};
    end else begin
      result = rotate ? rotated : head;
      feed   = data_in;
    end
  end

  always_ff @(posedge clk) begin
    data_out <= result;
  end

endmodule
