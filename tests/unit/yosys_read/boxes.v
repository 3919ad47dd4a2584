// ============================================================================
// boxes.v  Empty unit modules that benches replace with models
// ============================================================================

module lce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);
endmodule
