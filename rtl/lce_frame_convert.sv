// ============================================================================
// lce_frame_convert.sv  BF16 products to INT16 with the frame exponent
// ============================================================================

module lce_frame_convert (
  input  logic        clk,
  input  logic        enable,
  input  logic [7:0]  frame_exponent,
  input  logic [63:0] words,
  input  logic [3:0]  zero,
  output logic [63:0] samples
);

  logic [63:0] converted;

  for (genvar s = 0; s < 4; s++) begin : sample

    // ------------------------------------------------------------------------
    // Stage 1: alignment distance
    // ------------------------------------------------------------------------

    logic [7:0] exponent;
    logic [8:0] distance;
    logic       sign_1;
    logic [6:0] fraction_1;
    logic [3:0] shift_1;
    logic       special_1;

    assign exponent = words[16*s+14 -: 8];
    assign distance = {1'b0, frame_exponent} - {1'b0, exponent};

    // A distance of 16 or more rounds every significand to zero.
    always_ff @(posedge clk) begin
      if (enable) begin
        sign_1     <= words[16*s+15];
        fraction_1 <= words[16*s+6 -: 7];
        shift_1    <= distance[3:0];
        special_1  <= zero[s] | exponent == 8'h00 | exponent == 8'hFF | distance[8:4] != 5'd0;
      end
    end

    // ------------------------------------------------------------------------
    // Stage 2: shift, round half to even, negate
    // ------------------------------------------------------------------------

    logic [22:0] shifted;
    logic        round_up;
    logic [15:0] folded;
    logic [15:0] value;

    // The significand sits at bit 15 so that bits 7:0 catch the guard and
    // sticky bits of every shift up to 15.
    assign shifted  = {1'b1, fraction_1, 15'd0} >> shift_1;
    assign round_up = shifted[7] & (|shifted[6:0] | shifted[8]);

    // Negation folded into the rounding increment
    assign folded = {1'b0, shifted[22:8]} ^ {16{sign_1}};
    assign value  = folded + {15'd0, round_up ^ sign_1};

    assign converted[16*s +: 16] = special_1 ? 16'd0 : value;

  end

  always_ff @(posedge clk) begin
    if (enable)
      samples <= converted;
  end

endmodule
