// ============================================================================
// lce_sine.sv  Pipelined Q1.15 sine of a 10-bit phase
// ============================================================================

module lce_sine (
  input  logic               clk,
  input  logic [9:0]         index,
  output logic signed [15:0] value
);

  // ==========================================================================
  // Quadrant fold
  // ==========================================================================

  logic [9:0] index_q;
  logic [8:0] address;
  logic       address_negative;

  always_ff @(posedge clk) begin
    index_q <= index;
  end

  // Quadrants 0 and 2 read the table backwards, 2 and 3 are negated
  always_ff @(posedge clk) begin
    if (index_q[8])
      address <= {1'b0, index_q[7:0]};
    else
      address <= 9'd256 - {1'b0, index_q[7:0]};

    address_negative <= index_q[9];
  end

  // ==========================================================================
  // Table and sign
  // ==========================================================================

  logic [15:0] table_value;
  logic [15:0] magnitude;
  logic        magnitude_negative;

  lce_quarter_rom u_rom (
    .index (address),
    .value (table_value)
  );

  always_ff @(posedge clk) begin
    magnitude          <= table_value;
    magnitude_negative <= address_negative;
  end

  always_ff @(posedge clk) begin
    if (magnitude_negative)
      value <= -signed'(magnitude);
    else
      value <= signed'(magnitude);
  end

endmodule
