// ============================================================================
// lce_reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module lce_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic first_stage;
  logic second_stage;

  // Asserted at once, released on the second edge
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan shift takes the reset straight from its pin
  assign sync_reset_n = test_mode ? async_reset_n : second_stage;

endmodule
