// ============================================================================
// lce_generator.sv  Filter generator writing taps to the spare bank
// ============================================================================

module lce_generator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Register file, held while busy
  input  logic [639:0] hidden_weights,

  // Descriptor, taken with start
  input  logic         start,
  input  logic [127:0] projection,
  input  logic [15:0]  decay,
  input  logic [9:0]   count,

  output logic         busy,
  output logic         done,

  // Spare spectrum bank
  output logic         tap_write,
  output logic [5:0]   tap_address,
  output logic [127:0] tap_data
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // A tap takes 12 slots of lane 0, and lane m runs m cycles behind lane 0.
  // Lane m holds hidden units 2m (A) and 2m + 1 (B):
  //   slots 0-4   unit A, features 0-4
  //   slot  5     projection of unit B of the previous tap
  //   slots 6-10  unit B, features 0-4
  //   slot  11    projection of unit A
  // A hidden sum is read by its sine unit three cycles after its last slot,
  // and the activation reaches the lane exactly at its projection slot.
  localparam int          LANES     = 8;
  localparam logic [3:0]  FIRST_A   = 4'd0;
  localparam logic [3:0]  PROJECT_B = 4'd5;
  localparam logic [3:0]  FIRST_B   = 4'd6;
  localparam logic [3:0]  PROJECT_A = 4'd11;
  localparam logic [3:0]  LAST_SLOT = 4'd11;

  // Phase of lane 0 at which the tap counter advances, lane 7 holds the
  // unit A projection sum, and lane 7 holds the whole projection sum
  localparam logic [3:0]  NEXT_TAP    = 4'd9;
  localparam logic [3:0]  HALF_READY  = 4'd9;
  localparam logic [3:0]  TOTAL_READY = 4'd3;

  // The first cycle after start is phase 10 of the period before tap 0,
  // which fetches the sine features of tap 0
  localparam logic [3:0]  START_PHASE = 4'd10;

  localparam logic signed [15:0] FEATURE_ONE = 16'sd32767;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic launch;
  logic write_word;
  logic last_word;

  assign launch = start && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      tap_write <= 1'b0;
    end else begin
      busy      <= busy ? !done : start;
      done      <= busy && write_word && last_word;
      tap_write <= busy && write_word;
    end
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;

  lce_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (start | busy),
    .test_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Descriptor and tap counter
  // ==========================================================================

  logic [127:0] projection_q;
  logic [9:0]   count_q;
  logic [3:0]   phase;
  logic [9:0]   tap;

  always_ff @(posedge gated_clk) begin
    if (launch) begin
      projection_q <= projection;
      count_q      <= count;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (launch) begin
      phase <= START_PHASE;
      tap   <= '0;
    end else begin
      if (phase == LAST_SLOT)
        phase <= '0;
      else
        phase <= phase + 4'd1;

      if (phase == NEXT_TAP)
        tap <= tap + 10'd1;
    end
  end

  // ==========================================================================
  // Sine units
  // ==========================================================================

  // Unit A serves the unit A sums and the features of slots 8-10, unit B
  // the unit B sums and the features of slots 2-4 of the next tap.
  logic signed [25:0] lane_sum [LANES];
  logic [9:0]         index_a;
  logic [9:0]         index_b;
  logic [9:0]         index_sine;
  logic [9:0]         index_cosine;
  logic [9:0]         index_fast;
  logic signed [15:0] value_a;
  logic signed [15:0] value_b;

  always_comb begin
    index_sine   = {tap[8:0], 1'b0};
    index_cosine = {tap[8:0], 1'b0} + 10'd256;
    index_fast   = {tap[5:0], 4'b0};

    unique case (phase)
      4'd4    : index_a = index_sine;
      4'd5    : index_a = index_cosine;
      4'd6    : index_a = index_fast;
      4'd7    : index_a = lane_sum[0][21:12];
      4'd8    : index_a = lane_sum[1][21:12];
      4'd9    : index_a = lane_sum[2][21:12];
      4'd10   : index_a = lane_sum[3][21:12];
      4'd11   : index_a = lane_sum[4][21:12];
      4'd0    : index_a = lane_sum[5][21:12];
      4'd1    : index_a = lane_sum[6][21:12];
      default : index_a = lane_sum[7][21:12];
    endcase

    unique case (phase)
      4'd10   : index_b = index_sine;
      4'd11   : index_b = index_cosine;
      4'd0    : index_b = index_fast;
      4'd1    : index_b = lane_sum[0][21:12];
      4'd2    : index_b = lane_sum[1][21:12];
      4'd3    : index_b = lane_sum[2][21:12];
      4'd4    : index_b = lane_sum[3][21:12];
      4'd5    : index_b = lane_sum[4][21:12];
      4'd6    : index_b = lane_sum[5][21:12];
      4'd7    : index_b = lane_sum[6][21:12];
      default : index_b = lane_sum[7][21:12];
    endcase
  end

  lce_sine u_sine_a (
    .clk   (gated_clk),
    .index (index_a),
    .value (value_a)
  );

  lce_sine u_sine_b (
    .clk   (gated_clk),
    .index (index_b),
    .value (value_b)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Features of lane 0 by slot: 32767, 64 t, then the three sine features
  logic signed [15:0] feature;

  always_comb begin
    unique case (phase)
      4'd0, 4'd6 : feature = FEATURE_ONE;
      4'd1, 4'd7 : feature = {1'b0, tap[8:0], 6'b0};
      4'd8, 4'd9, 4'd10, 4'd11 : feature = value_a;
      default    : feature = value_b;
    endcase
  end

  logic [3:0]         lane_slot    [LANES];
  logic signed [15:0] lane_operand [LANES];

  for (genvar m = 0; m < LANES; m++) begin : g_lane
    logic [95:0] weights;

    for (genvar k = 0; k < 5; k++) begin : g_feature
      assign weights[8 * (FIRST_A + k) +: 8] = hidden_weights[8 * (10 * m + k) +: 8];
      assign weights[8 * (FIRST_B + k) +: 8] = hidden_weights[8 * (10 * m + 5 + k) +: 8];
    end

    assign weights[8 * PROJECT_A +: 8] = projection_q[8 * (2 * m) +: 8];
    assign weights[8 * PROJECT_B +: 8] = projection_q[8 * (2 * m + 1) +: 8];

    if (m == 0) begin : g_first
      lce_mac #(
        .FIRST_A   (FIRST_A),
        .PROJECT_B (PROJECT_B),
        .FIRST_B   (FIRST_B),
        .PROJECT_A (PROJECT_A)
      ) u_mac (
        .clk          (gated_clk),
        .slot_in      (phase),
        .operand_in   (feature),
        .chain_in     (26'sd0),
        .activation_a (value_a),
        .activation_b (value_b),
        .weights      (weights),
        .slot         (lane_slot[m]),
        .operand      (lane_operand[m]),
        .sum          (lane_sum[m])
      );
    end else begin : g_next
      lce_mac #(
        .FIRST_A   (FIRST_A),
        .PROJECT_B (PROJECT_B),
        .FIRST_B   (FIRST_B),
        .PROJECT_A (PROJECT_A)
      ) u_mac (
        .clk          (gated_clk),
        .slot_in      (lane_slot[m - 1]),
        .operand_in   (lane_operand[m - 1]),
        .chain_in     (lane_sum[m - 1]),
        .activation_a (value_a),
        .activation_b (value_b),
        .weights      (weights),
        .slot         (lane_slot[m]),
        .operand      (lane_operand[m]),
        .sum          (lane_sum[m])
      );
    end
  end

  // ==========================================================================
  // Projection sum
  // ==========================================================================

  // Tap t is complete at phase 3 of period t + 2, and the count bounds the
  // taps that go on to the window.
  logic signed [25:0] half_sum;
  logic signed [26:0] total_sum;
  logic               total_valid;

  always_ff @(posedge gated_clk) begin
    if (phase == HALF_READY)
      half_sum <= lane_sum[LANES - 1];

    if (phase == TOTAL_READY)
      total_sum <= 27'(half_sum) + 27'(lane_sum[LANES - 1]);

    total_valid <= !launch && phase == TOTAL_READY && tap >= 10'd2 && tap <= count_q + 10'd1;
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  logic               tap_valid;
  logic signed [15:0] tap_value;

  lce_window u_window (
    .clk           (gated_clk),
    .load          (launch),
    .decay         (decay),
    .product_valid (total_valid),
    .projection    (total_sum),
    .tap_valid     (tap_valid),
    .tap           (tap_value)
  );

  // ==========================================================================
  // Tap words
  // ==========================================================================

  // Taps shift in from the top, so tap 8w sits in bits 15:0 when word w is
  // full. After the last tap, zeros complete its word and whole zero words
  // follow, one a cycle.
  logic [9:0] placed;
  logic       filling;

  assign filling    = placed >= count_q && !placed[9];
  assign write_word = (tap_valid || filling) && (placed[2:0] == 3'd7 || (filling && placed[2:0] == 3'd0));
  assign last_word  = placed[8:3] == 6'd63;

  always_ff @(posedge gated_clk) begin
    if (launch) begin
      placed <= '0;
    end else if (tap_valid) begin
      tap_data <= {tap_value, tap_data[127:16]};
      placed   <= placed + 10'd1;
    end else if (filling && placed[2:0] != 3'd0) begin
      tap_data <= {16'd0, tap_data[127:16]};
      placed   <= placed + 10'd1;
    end else if (filling) begin
      tap_data <= '0;
      placed   <= placed + 10'd8;
    end

    if (write_word)
      tap_address <= placed[8:3];
  end

endmodule
