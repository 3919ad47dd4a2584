// ============================================================================
// lce_output_convert.sv  INT16 results to BF16 with the output exponent
// ============================================================================

module lce_output_convert (
  input  logic              clk,
  input  logic              enable,
  input  logic signed [9:0] exponent,
  input  logic              flagged,
  input  logic [63:0]       values,
  output logic [63:0]       words,
  output logic              overflow
);

  // ==========================================================================
  // Stage 1: magnitude and exponent limits
  // ==========================================================================

  function automatic logic [4:0] limit(input logic signed [10:0] distance);
    if (distance < 11'sd0)
      return 5'd0;
    else if (distance > 11'sd17)
      return 5'd17;
    else
      return distance[4:0];
  endfunction

  // With n = leading-one position plus rounding carry (0 to 16), the field
  // exponent + 127 + n reaches 255 once n >= ceiling and drops to 0 or below
  // while n < floor.
  logic signed [10:0] ceiling_distance;
  logic signed [10:0] floor_distance;

  assign ceiling_distance = 11'sd128 - 11'(exponent);
  assign floor_distance   = -11'sd126 - 11'(exponent);

  logic             flagged_1;
  logic [7:0]       base_1;
  logic [4:0]       ceiling_1;
  logic [4:0]       floor_1;
  logic [3:0]       sign_1;
  logic [3:0][15:0] magnitude_1;

  always_ff @(posedge clk) begin
    if (enable) begin
      flagged_1 <= flagged;
      base_1    <= exponent[7:0] + 8'd127;
      ceiling_1 <= limit(ceiling_distance);
      floor_1   <= limit(floor_distance);
      for (int s = 0; s < 4; s++) begin
        sign_1[s]      <= values[16*s+15];
        magnitude_1[s] <= values[16*s+15] ? 16'd0 - values[16*s +: 16] : values[16*s +: 16];
      end
    end
  end

  // ==========================================================================
  // Stage 2: leading one and normalization
  // ==========================================================================

  logic [3:0] top [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      top[s] = 4'd0;
      for (int position = 1; position < 16; position++) begin
        if (magnitude_1[s][position])
          top[s] = 4'(position);
      end
    end
  end

  logic             flagged_2;
  logic [7:0]       base_2;
  logic [4:0]       ceiling_2;
  logic [4:0]       floor_2;
  logic [3:0]       sign_2;
  logic [3:0][3:0]  top_2;
  logic [3:0][15:0] normalized_2;

  always_ff @(posedge clk) begin
    if (enable) begin
      flagged_2 <= flagged_1;
      base_2    <= base_1;
      ceiling_2 <= ceiling_1;
      floor_2   <= floor_1;
      sign_2    <= sign_1;
      for (int s = 0; s < 4; s++) begin
        top_2[s]        <= top[s];
        normalized_2[s] <= magnitude_1[s] << (4'd15 - top[s]);
      end
    end
  end

  // ==========================================================================
  // Stage 3: round and pack
  // ==========================================================================

  logic [63:0] packed_words;
  logic [3:0]  infinite;

  for (genvar s = 0; s < 4; s++) begin : sample

    logic [15:0] normalized;
    logic [4:0]  position;
    logic        round_up;
    logic        carry;
    logic [6:0]  fraction;
    logic [7:0]  field;
    logic        above;
    logic        below;
    logic [15:0] word;

    assign normalized = normalized_2[s];
    assign position   = {1'b0, top_2[s]};

    // Both exponent outcomes are formed beside the rounding, and the
    // rounding carry picks one.
    assign round_up = normalized[7] & (|normalized[6:0] | normalized[8]);
    assign carry    = round_up & &normalized[14:8];
    assign fraction = normalized[14:8] + {6'd0, round_up};
    assign field    = carry ? base_2 + {4'd0, top_2[s]} + 8'd1 : base_2 + {4'd0, top_2[s]};
    assign above    = carry ? position + 5'd1 >= ceiling_2 : position >= ceiling_2;
    assign below    = carry ? position + 5'd1 < floor_2 : position < floor_2;

    assign infinite[s] = normalized[15] & above;

    always_comb begin
      if (!normalized[15])
        word = 16'h0000;
      else if (above)
        word = {sign_2[s], 15'h7F80};
      else if (below)
        word = {sign_2[s], 15'h0000};
      else
        word = {sign_2[s], field, fraction};
    end

    assign packed_words[16*s +: 16] = word;

  end

  always_ff @(posedge clk) begin
    if (enable) begin
      words    <= flagged_2 ? {4{16'h7FC0}} : packed_words;
      overflow <= !flagged_2 && infinite != 4'd0;
    end
  end

endmodule
