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

  // Highest set bit of the largest one's-complement tap magnitude of the
  // filter, and whether any tap is negative, valid with done
  output logic [14:0]  tap_peak,
  output logic         tap_negative,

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

  // Phases of lane 0 at which the tap counter advances, lane 7 holds the
  // projection sum of the A units, and lane 7 holds that of the B units
  localparam logic [3:0]  NEXT_TAP    = 4'd9;
  localparam logic [3:0]  UNITS_A     = 4'd9;
  localparam logic [3:0]  UNITS_B     = 4'd3;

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

  logic [3:0]   phase_next;

  always_comb begin
    if (launch)
      phase_next = START_PHASE;
    else if (phase == LAST_SLOT)
      phase_next = '0;
    else
      phase_next = phase + 4'd1;
  end

  always_ff @(posedge gated_clk) begin
    phase <= phase_next;

    if (launch)
      tap <= '0;
    else if (phase == NEXT_TAP)
      tap <= tap + 10'd1;
  end

  // ==========================================================================
  // Sine units
  // ==========================================================================

  // Unit A serves the unit A sums and the features of slots 8-10, unit B
  // the unit B sums and the features of slots 2-4 of the next tap. A lane
  // gives bits 21:12 of its sum and the two carries still owed to bit 13.
  logic [25:0]  sum_chain    [LANES + 1];
  logic [1:0]   carry_chain  [LANES + 1];
  logic [11:0]  read_a;
  logic [11:0]  read_b;
  logic [9:0]   index_a;
  logic [9:0]   index_b;
  logic signed [15:0] value_a;
  logic signed [15:0] value_b;

  // Sources in the order that unit A reads them from phase 4 on. Unit B
  // reads the same order from phase 10 on.
  localparam int SOURCES      = LANES + 3;
  localparam int FIRST_READ_A = 4;
  localparam int FIRST_READ_B = 10;

  logic [11:0]        sources [SOURCES];
  logic [LANES + 2:0] select_a;
  logic [LANES + 2:0] select_b;

  always_comb begin
    sources[0] = {2'b0, tap[8:0], 1'b0};
    sources[1] = {2'b0, {tap[8:0], 1'b0} + 10'd256};
    sources[2] = {2'b0, tap[5:0], 4'b0};
  end

  for (genvar m = 0; m < LANES; m++) begin : g_read
    assign sources[m + 3] = {carry_chain[m + 1], sum_chain[m + 1][21:12]};
  end

  // One-hot selects, decoded a cycle ahead
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      select_a[i] <= (phase_next == 4'((i + FIRST_READ_A) % 12));
      select_b[i] <= (phase_next == 4'((i + FIRST_READ_B) % 12));
    end
  end

  always_comb begin
    read_a = '0;
    read_b = '0;
    for (int i = 0; i < SOURCES; i++) begin
      read_a = read_a | (select_a[i] ? sources[i] : '0);
      read_b = read_b | (select_b[i] ? sources[i] : '0);
    end

    index_a = {read_a[9:1] + 9'(read_a[10]) + 9'(read_a[11]), read_a[0]};
    index_b = {read_b[9:1] + 9'(read_b[10]) + 9'(read_b[11]), read_b[0]};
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

  // Lane m takes its slot, operand and chain sum from lane m - 1, and lane 0
  // from the phase counter and the features. Entry m + 1 is lane m.
  logic [3:0]         slot_chain    [LANES + 1];
  logic signed [15:0] operand_chain [LANES + 1];

  assign slot_chain[0]    = phase;
  assign operand_chain[0] = feature;
  assign sum_chain[0]     = '0;
  assign carry_chain[0]   = '0;

  for (genvar m = 0; m < LANES; m++) begin : g_lane
    logic [95:0] weights;

    for (genvar k = 0; k < 5; k++) begin : g_feature
      assign weights[8 * (FIRST_A + k) +: 8] = hidden_weights[8 * (10 * m + k) +: 8];
      assign weights[8 * (FIRST_B + k) +: 8] = hidden_weights[8 * (10 * m + 5 + k) +: 8];
    end

    assign weights[8 * PROJECT_A +: 8] = projection_q[8 * (2 * m) +: 8];
    assign weights[8 * PROJECT_B +: 8] = projection_q[8 * (2 * m + 1) +: 8];

    lce_mac #(
      .FIRST_A   (FIRST_A),
      .PROJECT_B (PROJECT_B),
      .FIRST_B   (FIRST_B),
      .PROJECT_A (PROJECT_A)
    ) u_mac (
      .clk              (gated_clk),
      .slot_in          (slot_chain[m]),
      .operand_in       (operand_chain[m]),
      .chain_in         (sum_chain[m]),
      .chain_carries_in (carry_chain[m]),
      .activation_a     (value_a),
      .activation_b     (value_b),
      .weights          (weights),
      .slot             (slot_chain[m + 1]),
      .operand          (operand_chain[m + 1]),
      .sum              (sum_chain[m + 1]),
      .sum_carries      (carry_chain[m + 1])
    );
  end

  // ==========================================================================
  // Projection sum
  // ==========================================================================

  // Lane 7 ends the chain of the A units at phase 9 and that of the B units
  // at phase 3 of period t + 2. The two are added over two cycles, low half
  // first, and the count bounds the taps that go on to the window, which
  // reads the total for eight cycles.
  logic [25:0]        units_a_sum;
  logic [12:0]        units_b_high;
  logic [1:0]         units_b_carries;
  logic [13:0]        total_low;
  logic [13:0]        total_high;
  logic signed [26:0] total_sum;
  logic               units_b_valid;
  logic               total_valid;

  always_comb begin
    total_high = 14'(signed'(units_a_sum[25:13])) + 14'(signed'(units_b_high))
               + 14'(units_b_carries[0]) + 14'(units_b_carries[1]) + 14'(total_low[13]);
  end

  always_ff @(posedge gated_clk) begin
    if (phase == UNITS_A)
      units_a_sum <= {sum_chain[LANES][25:13] + 13'(carry_chain[LANES][0]) + 13'(carry_chain[LANES][1]),
                      sum_chain[LANES][12:0]};

    units_b_high    <= sum_chain[LANES][25:13];
    units_b_carries <= carry_chain[LANES];
    total_low       <= {1'b0, units_a_sum[12:0]} + {1'b0, sum_chain[LANES][12:0]};

    units_b_valid <= !launch && phase == UNITS_B && tap >= 10'd2 && tap <= count_q + 10'd1;
    total_valid   <= !launch && units_b_valid;

    if (units_b_valid)
      total_sum <= {total_high, total_low[12:0]};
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
  // full. After the last tap, one zero tap a cycle completes the words.
  logic [9:0] placed;
  logic       filling;
  logic       shift;

  always_comb begin
    shift      = tap_valid || filling;
    write_word = shift && placed[2:0] == 3'd7;
    last_word  = placed[8:3] == 6'd63;
  end

  always_ff @(posedge gated_clk) begin
    if (launch) begin
      placed  <= '0;
      filling <= 1'b0;
    end else if (shift) begin
      placed  <= placed + 10'd1;
      filling <= placed + 10'd1 >= count_q && placed != 10'd511;
    end

    if (shift)
      tap_data <= {tap_valid ? tap_value : 16'sd0, tap_data[127:16]};

    if (write_word)
      tap_address <= placed[8:3];
  end

  // The last tap is placed at the edge that raises done
  always_ff @(posedge gated_clk) begin
    if (launch) begin
      tap_peak     <= '0;
      tap_negative <= 1'b0;
    end else if (tap_valid) begin
      tap_peak     <= tap_peak | (tap_value[14:0] ^ {15{tap_value[15]}});
      tap_negative <= tap_negative | tap_value[15];
    end
  end

endmodule
