// ============================================================================
// ICGx1_ASAP7_75t_R.sv  Behavioural ASAP7 clock gate cell for simulation
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK)
      open_latch = ENA | SE;
  end

  assign GCLK = CLK & open_latch;

endmodule
