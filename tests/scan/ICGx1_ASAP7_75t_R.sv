// ============================================================================
// ICGx1_ASAP7_75t_R.sv  Clock gate model for the shift bench
// ============================================================================

// The kit's Liberty describes this cell by a state table, which read_liberty
// leaves out, so the shift bench takes this model instead.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
