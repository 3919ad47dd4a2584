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

  // --------------------------------------------------------------------------
  // Stage 1: magnitude
  // --------------------------------------------------------------------------

  logic               flagged_1;
  logic signed [10:0] bias_1;
  logic [3:0]         sign_1;
  logic [15:0]        magnitude_1 [4];

  always_ff @(posedge clk) begin
    if (enable) begin
      flagged_1 <= flagged;
      bias_1    <= 11'(exponent) + 11'sd127;
      for (int s = 0; s < 4; s++) begin
        sign_1[s]      <= values[16*s+15];
        magnitude_1[s] <= values[16*s+15] ? 16'd0 - values[16*s +: 16] : values[16*s +: 16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: leading one and normalization
  // --------------------------------------------------------------------------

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

  logic               flagged_2;
  logic signed [10:0] bias_2;
  logic [3:0]         sign_2;
  logic [3:0]         top_2 [4];
  logic [15:0]        normalized_2 [4];

  always_ff @(posedge clk) begin
    if (enable) begin
      flagged_2 <= flagged_1;
      bias_2    <= bias_1;
      sign_2    <= sign_1;
      for (int s = 0; s < 4; s++) begin
        top_2[s]        <= top[s];
        normalized_2[s] <= magnitude_1[s] << (4'd15 - top[s]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: round and pack
  // --------------------------------------------------------------------------

  logic [63:0] packed_words;
  logic [3:0]  infinite;

  for (genvar s = 0; s < 4; s++) begin : sample

    logic               round_up;
    logic [7:0]         rounded;
    logic signed [10:0] field;
    logic signed [10:0] field_carried;
    logic signed [10:0] chosen;
    logic [15:0]        word;

    assign round_up      = normalized_2[s][7] & (|normalized_2[s][6:0] | normalized_2[s][8]);
    assign rounded       = {1'b0, normalized_2[s][14:8]} + {7'd0, round_up};
    assign field         = bias_2 + $signed({7'd0, top_2[s]});
    assign field_carried = bias_2 + $signed({7'd0, top_2[s]}) + 11'sd1;
    assign chosen        = rounded[7] ? field_carried : field;
    assign infinite[s]   = normalized_2[s][15] && chosen >= 11'sd255;

    always_comb begin
      if (!normalized_2[s][15])
        word = 16'h0000;
      else if (chosen >= 11'sd255)
        word = {sign_2[s], 15'h7F80};
      else if (chosen <= 11'sd0)
        word = {sign_2[s], 15'h0000};
      else
        word = {sign_2[s], chosen[7:0], rounded[6:0]};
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
