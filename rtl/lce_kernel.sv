// ============================================================================
// lce_kernel.sv  32-point radix-2^2 single-path delay-feedback kernel
// ============================================================================

module lce_kernel (
  input  logic        clk,
  input  logic        inverse,
  input  logic [4:0]  position,
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Cycles from data_in to the input of each step. A step's control comes
  // from the position of the sample now at data_in less its offset.
  localparam int MULTIPLY = 4;
  localparam int LOOKUP   = 2;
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
  logic [4:0] lookup1;
  logic [4:0] lookup2;

  assign position1 = position - 5'(STAGE1);
  assign position2 = position - 5'(STAGE2);
  assign position3 = position - 5'(STAGE3);
  assign position4 = position - 5'(STAGE4);
  assign position5 = position - 5'(STAGE5);
  assign lookup1   = position - 5'(TWIDDLE1 - LOOKUP);
  assign lookup2   = position - 5'(TWIDDLE2 - LOOKUP);

  // ==========================================================================
  // First stage pair
  // ==========================================================================

  logic [31:0] stage1;
  logic [31:0] stage2;
  logic [31:0] twiddled1;

  lce_kernel_stage #(.SPAN(16)) u_stage1 (
    .clk      (clk),
    .inverse  (inverse),
    .bottom   (position1[4]),
    .rotate   (position1[3]),
    .data_in  (data_in),
    .data_out (stage1)
  );

  lce_kernel_stage #(.SPAN(8)) u_stage2 (
    .clk      (clk),
    .inverse  (inverse),
    .bottom   (position2[3]),
    .rotate   (1'b0),
    .data_in  (stage1),
    .data_out (stage2)
  );

  // W32^(n3 * (k1 + 2 k2)) with n3 = p[2:0], k1 = p[4], k2 = p[3]
  logic [4:0]  exponent1;
  logic [31:0] factor1;

  assign exponent1 = lookup1[2:0] * {lookup1[3], lookup1[4]};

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
    .bottom   (position3[2]),
    .rotate   (position3[1]),
    .data_in  (twiddled1),
    .data_out (stage3)
  );

  lce_kernel_stage #(.SPAN(2)) u_stage4 (
    .clk      (clk),
    .inverse  (inverse),
    .bottom   (position4[1]),
    .rotate   (1'b0),
    .data_in  (stage3),
    .data_out (stage4)
  );

  // W8^(n3 * (k1 + 2 k2)) with n3 = p[0], k1 = p[2], k2 = p[1]
  logic [1:0]  exponent2;
  logic [31:0] factor2;

  assign exponent2 = lookup2[0] ? {lookup2[1], lookup2[2]} : 2'd0;

  lce_twiddle u_twiddle2 (
    .clk      (clk),
    .inverse  (inverse),
    .exponent ({1'b0, exponent2, 7'd0}),
    .twiddle  (factor2)
  );

  lce_cmul u_multiply2 (
    .clk     (clk),
    .bypass  (1'b0),
    .value   (stage4),
    .weight  (factor2),
    .product (twiddled2)
  );

  // ==========================================================================
  // Last stage
  // ==========================================================================

  lce_kernel_stage #(.SPAN(1)) u_stage5 (
    .clk      (clk),
    .inverse  (inverse),
    .bottom   (position5[0]),
    .rotate   (1'b0),
    .data_in  (twiddled2),
    .data_out (data_out)
  );

endmodule
