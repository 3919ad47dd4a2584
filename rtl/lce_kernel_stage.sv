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

  logic [31:0] delay [SPAN];
  logic [31:0] head;
  logic [31:0] feed;

  assign head = delay[SPAN - 1];

  always_ff @(posedge clk) begin
    delay[0] <= feed;
    for (int i = 1; i < SPAN; i++)
      delay[i] <= delay[i - 1];
  end

  // ==========================================================================
  // Butterfly
  // ==========================================================================

  // Halving rounds half to even
  function automatic logic [15:0] halve(input logic [16:0] value);
    halve = value[16:1] + 16'(value[1] & value[0]);
  endfunction

  // Saturating negation
  function automatic logic [15:0] negate(input logic [15:0] value);
    negate = (value == 16'h8000) ? 16'h7FFF : 16'(-value);
  endfunction

  logic signed [15:0] head_real;
  logic signed [15:0] head_imag;
  logic signed [15:0] data_real;
  logic signed [15:0] data_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;

  assign head_real       = head[15:0];
  assign head_imag       = head[31:16];
  assign data_real       = data_in[15:0];
  assign data_imag       = data_in[31:16];
  assign sum_real        = head_real + data_real;
  assign sum_imag        = head_imag + data_imag;
  assign difference_real = head_real - data_real;
  assign difference_imag = head_imag - data_imag;

  // Quarter turn, -j forward and +j inverse
  logic [31:0] rotated;

  assign rotated = inverse ? {head_real, negate(head_imag)} : {negate(head_real), head_imag};

  // The lower input completes a butterfly, so the sum leaves and the
  // difference waits one span. An upper input is stored, and the previous
  // difference leaves, turned a quarter where the pair asks for it.
  logic [31:0] result;

  always_comb begin
    if (bottom) begin
      result = {halve(sum_imag), halve(sum_real)};
      feed   = {halve(difference_imag), halve(difference_real)};
    end else begin
      result = rotate ? rotated : head;
      feed   = data_in;
    end
  end

  always_ff @(posedge clk) begin
    data_out <= result;
  end

endmodule
