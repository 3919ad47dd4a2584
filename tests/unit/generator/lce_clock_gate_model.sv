// ============================================================================
// lce_clock_gate_model.sv  Latch clock gate for the generator testbench
// ============================================================================

module lce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  logic open_latch;

  always_latch begin
    if (!clk)
      open_latch = enable | test_en;
  end

  assign gated_clk = clk & open_latch;

endmodule
