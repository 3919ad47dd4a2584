// ============================================================================
// lce_kernel.sv  32-point radix-2^2 single-path delay-feedback kernel
// ============================================================================

module lce_kernel (
  input  logic        clk,
  input  logic        inverse,
  input  logic [4:0]  next_position,
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Cycles from data_in to the input of each step. The controls of a step
  // are registered from the position that data_in will hold next, less the
  // step's offset. A W32 exponent is registered three cycles ahead of its
  // multiplier, two for the lookup and one for the Booth recoding.
  localparam int MULTIPLY = 4;
  localparam int LOOKUP   = 3;
  localparam int STAGE1   = 0;
  localparam int STAGE2   = STAGE1 + 16 + 1;
  localparam int TWIDDLE1 = STAGE2 + 8 + 1;
  localparam int STAGE3   = TWIDDLE1 + MULTIPLY;
  localparam int STAGE4   = STAGE3 + 4 + 1;
  localparam int TWIDDLE2 = STAGE4 + 2 + 1;
  localparam int STAGE5   = TWIDDLE2 + MULTIPLY;

  logic [4:0] position1;
  logic [4:0] position2;
  logic [4:0] position3;
  logic [4:0] position4;
  logic [4:0] position5;
  logic [4:0] lookup;
  logic [4:0] eighth;

  assign position1 = next_position - 5'(STAGE1);
  assign position2 = next_position - 5'(STAGE2);
  assign position3 = next_position - 5'(STAGE3);
  assign position4 = next_position - 5'(STAGE4);
  assign position5 = next_position - 5'(STAGE5);
  assign lookup    = next_position - 5'(TWIDDLE1 - LOOKUP);
  assign eighth    = next_position - 5'(TWIDDLE2);

  logic [4:0] bottom;
  logic [1:0] rotate;
  logic [4:0] exponent1;
  logic [1:0] exponent2;

  // A stage takes the lower inputs of its butterflies in the second half of
  // each block. The quarter turn of a pair falls on differences that leave
  // while the first half of the next block enters.
  always_ff @(posedge clk) begin
    bottom[0] <= position1[4];
    bottom[1] <= position2[3];
    bottom[2] <= position3[2];
    bottom[3] <= position4[1];
    bottom[4] <= position5[0];
    rotate[0] <= position1[3];
    rotate[1] <= position3[1];
  end

  // W32^(n3 * (k1 + 2 k2)) with n3 = p[2:0], k1 = p[4], k2 = p[3]
  // W8^(n3 * (k1 + 2 k2)) with n3 = p[0], k1 = p[2], k2 = p[1]
  always_ff @(posedge clk) begin
    exponent1 <= lookup[2:0] * {lookup[3], lookup[4]};
    exponent2 <= eighth[0] ? {eighth[1], eighth[2]} : 2'd0;
  end

  // ==========================================================================
  // First stage pair
  // ==========================================================================

  logic [31:0] stage1;
  logic [31:0] stage2;
  logic [31:0] twiddled1;

  lce_kernel_stage #(.SPAN(16)) u_stage1 (
    .clk      (clk),
    .inverse  (inverse),
    .bottom   (bottom[0]),
    .rotate   (rotate[0]),
    .data_in  (data_in),
    .data_out (stage1)
  );

  lce_kernel_stage #(.SPAN(8)) u_stage2 (
    .clk      (clk),
    .inverse  (inverse),
    .bottom   (bottom[1]),
    .rotate   (1'b0),
    .data_in  (stage1),
    .data_out (stage2)
  );

  logic [31:0] factor1;

  lce_twiddle u_twiddle1 (
    .clk      (clk),
    .inverse  (inverse),
    .exponent ({exponent1, 5'd0}),
    .twiddle  (factor1)
  );

  lce_cmul u_multiply1 (
    .clk     (clk),
    .bypass  (1'b0),
    .value   (stage2),
    .weight  (factor1),
    .product (twiddled1)
  );

  // ==========================================================================
  // Second stage pair
  // ==========================================================================

  logic [31:0] stage3;
  logic [31:0] stage4;
  logic [31:0] twiddled2;

  lce_kernel_stage #(.SPAN(4)) u_stage3 (
    .clk      (clk),
    .inverse  (inverse),
    .bottom   (bottom[2]),
    .rotate   (rotate[1]),
    .data_in  (twiddled1),
    .data_out (stage3)
  );

  lce_kernel_stage #(.SPAN(2)) u_stage4 (
    .clk      (clk),
    .inverse  (inverse),
    .bottom   (bottom[3]),
    .rotate   (1'b0),
    .data_in  (stage3),
    .data_out (stage4)
  );

  lce_kernel_w8 u_multiply2 (
    .clk      (clk),
    .inverse  (inverse),
    .exponent (exponent2),
    .value    (stage4),
    .product  (twiddled2)
  );

  // ==========================================================================
  // Last stage
  // ==========================================================================

  lce_kernel_stage #(.SPAN(1)) u_stage5 (
    .clk      (clk),
    .inverse  (inverse),
    .bottom   (bottom[4]),
    .rotate   (1'b0),
    .data_in  (twiddled2),
    .data_out (data_out)
  );

endmodule
