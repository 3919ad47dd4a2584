// ============================================================================
// clock_gate_model.sv  Behavioural clock gate for the unit testbenches
// ============================================================================

module lce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk)
      enable_latched = enable | test_en;
  end

  assign gated_clk = clk & enable_latched;

endmodule
