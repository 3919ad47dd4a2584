// ============================================================================
// lce_twiddle.sv  Twiddle lookup folded from the quarter-wave ROM
// ============================================================================

module lce_twiddle (
  input  logic        clk,
  input  logic        inverse,
  input  logic [9:0]  exponent,
  output logic [31:0] twiddle
);

  // ==========================================================================
  // Quarter-wave lookup
  // ==========================================================================

  // Within a quadrant the cosine and sine are the table entries at the
  // remainder r and at 256 - r. Odd quadrants swap them, and the signs
  // follow the quadrant and the direction. No entry exceeds 32767, so the
  // negation never overflows.
  logic [7:0]  rest;
  logic [8:0]  complement;
  logic [15:0] direct_value;
  logic [15:0] complement_value;

  assign rest       = exponent[7:0];
  assign complement = 9'd256 - {1'b0, rest};

  lce_quarter_rom u_direct (
    .index ({1'b0, rest}),
    .value (direct_value)
  );

  lce_quarter_rom u_complement (
    .index (complement),
    .value (complement_value)
  );

  // ROM output register
  logic [14:0] direct_q;
  logic [14:0] complement_q;
  logic        swap_q;
  logic        negate_real_q;
  logic        negate_imag_q;

  always_ff @(posedge clk) begin
    direct_q      <= direct_value[14:0];
    complement_q  <= complement_value[14:0];
    swap_q        <= exponent[8];
    negate_real_q <= exponent[9] ^ exponent[8];
    negate_imag_q <= exponent[9] ~^ inverse;
  end

  // ==========================================================================
  // Quadrant signs
  // ==========================================================================

  logic [15:0] real_size;
  logic [15:0] imag_size;
  logic [15:0] real_value;
  logic [15:0] imag_value;

  assign real_size  = {1'b0, swap_q ? complement_q : direct_q};
  assign imag_size  = {1'b0, swap_q ? direct_q : complement_q};
  assign real_value = negate_real_q ? -real_size : real_size;
  assign imag_value = negate_imag_q ? -imag_size : imag_size;

  always_ff @(posedge clk) begin
    twiddle <= {imag_value, real_value};
  end

endmodule
