// ============================================================================
// ICGx4_ASAP7_75t_SL.sv  Clock gate model for the shift bench
// ============================================================================

// The clock-tree step swaps every gate to this cell. The kit's Liberty
// describes it by a state table, which read_liberty leaves out, so the
// shift bench takes this model instead.
module ICGx4_ASAP7_75t_SL (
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
