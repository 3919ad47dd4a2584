// ============================================================================
// lce_skid_buffer.sv  Two-entry stream register with registered ready
// ============================================================================

module lce_skid_buffer #(
  parameter int WIDTH     = 8,
  parameter bit RESET_TOP = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             hold,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             push;
  logic             pop;
  logic             head_load;

  assign push      = in_valid & in_ready;
  assign pop       = out_valid & out_ready;
  assign head_load = !out_valid | pop;

  // Control, with hold closing the input for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b1;
    end else if (head_load) begin
      out_valid   <= spare_valid | push;
      spare_valid <= 1'b0;
      in_ready    <= !hold;
    end else begin
      spare_valid <= spare_valid | push;
      in_ready    <= !(spare_valid | push) & !hold;
    end
  end

  // Data. With RESET_TOP set, reset clears the top bit of the head, so a
  // control flag carried there is known before the first beat.
  always_ff @(posedge clk) begin
    if (head_load & spare_valid)
      out_data <= spare_data;
    else if (head_load & push)
      out_data <= in_data;
    if (!head_load & push)
      spare_data <= in_data;
    if (RESET_TOP && !rst_n)
      out_data[WIDTH-1] <= 1'b0;
  end

endmodule
