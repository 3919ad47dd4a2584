// ============================================================================
// lce_window.sv  Decay window and tap rounding, two bits a cycle
// ============================================================================

module lce_window (
  input  logic               clk,

  // Filter start
  input  logic               load,
  input  logic signed [15:0] decay,

  // Projection sum of one tap, held for eight cycles
  input  logic               product_valid,
  input  logic signed [26:0] projection,

  output logic               tap_valid,
  output logic signed [15:0] tap
);

  // ==========================================================================
  // Step counter and Booth digit
  // ==========================================================================

  // Both products take their radix-4 digits from the window, so one digit
  // drives the tap product and the next window product in the same cycle.
  localparam logic signed [15:0] WINDOW_START = 16'sd32767;

  logic signed [15:0] decay_q;
  logic signed [15:0] window;
  logic [2:0]         step;
  logic [2:0]         step_next;
  logic               first;
  logic               finish;
  logic               rounding;
  logic               scaling;
  logic [16:0]        booth;
  logic [2:0]         triple;
  logic               negative;
  logic               single;
  logic               double;

  always_comb begin
    if ((product_valid || step != 3'd0) && step != 3'd7)
      step_next = step + 3'd1;
    else
      step_next = 3'd0;

    first  = (step == 3'd0);
    booth  = {window, 1'b0};
    triple = booth[2 * step_next +: 3];
  end

  // The digit is registered a cycle ahead, and step 0 is refreshed in every
  // idle cycle, so a new window is used from the next product.
  always_ff @(posedge clk) begin
    if (load) begin
      step     <= 3'd0;
      finish   <= 1'b0;
      rounding <= 1'b0;
      scaling  <= 1'b0;
    end else begin
      step     <= step_next;
      finish   <= (step == 3'd7);
      rounding <= finish;
      scaling  <= rounding;
    end

    negative <= triple[2];
    single   <= triple[1] ^ triple[0];
    double   <= (triple == 3'b100) || (triple == 3'b011);
  end

  // ==========================================================================
  // Tap product
  // ==========================================================================

  // Each step adds digit * u to a carry-save sum and shifts two finished
  // bits out. The compressor is one bit wider than its inputs, so both halves
  // stay exact two's complement values and can be shifted apart. The +1 of
  // a negative digit fills the free low bit of the carry. The finished bits
  // only matter for rounding, so they are kept as one sticky bit.
  logic signed [27:0] tap_multiple;
  logic signed [29:0] tap_addend;
  logic signed [29:0] tap_sum_in;
  logic signed [29:0] tap_carry_in;
  logic [29:0]        tap_sum_next;
  logic [28:0]        tap_majority;
  logic [29:0]        tap_carry_next;
  logic [2:0]         tap_pair;
  logic signed [27:0] tap_sum;
  logic signed [27:0] tap_carry;
  logic               tap_bit;
  logic               tap_sticky;

  always_comb begin
    if (single)
      tap_multiple = 28'(projection);
    else if (double)
      tap_multiple = 28'(projection) <<< 1;
    else
      tap_multiple = '0;

    if (negative)
      tap_multiple = ~tap_multiple;

    tap_addend   = 30'(tap_multiple);
    tap_sum_in   = first ? '0 : 30'(tap_sum);
    tap_carry_in = first ? '0 : 30'(tap_carry);

    tap_sum_next   = tap_sum_in ^ tap_carry_in ^ tap_addend;
    tap_majority   = (tap_sum_in[28:0] & tap_carry_in[28:0]) | (tap_sum_in[28:0] & tap_addend[28:0]) | (tap_carry_in[28:0] & tap_addend[28:0]);
    tap_carry_next = {tap_majority, negative};
    tap_pair       = tap_sum_next[1:0] + tap_carry_next[1:0] + 3'(tap_bit & !first);
  end

  always_ff @(posedge clk) begin
    tap_sum    <= tap_sum_next[29:2];
    tap_carry  <= tap_carry_next[29:2];
    tap_bit    <= tap_pair[2];
    tap_sticky <= (tap_sticky & !first) | (tap_pair[1:0] != 2'd0);
  end

  // ==========================================================================
  // Window product
  // ==========================================================================

  // Only the last two finished bits and the sticky bit of the ones before
  // them are needed to round the window.
  logic signed [16:0] window_multiple;
  logic signed [18:0] window_addend;
  logic signed [18:0] window_sum_in;
  logic signed [18:0] window_carry_in;
  logic [18:0]        window_sum_next;
  logic [17:0]        window_majority;
  logic [18:0]        window_carry_next;
  logic [2:0]         window_pair;
  logic signed [16:0] window_sum;
  logic signed [16:0] window_carry;
  logic               window_bit;
  logic [1:0]         window_last;
  logic               window_sticky;

  always_comb begin
    if (single)
      window_multiple = 17'(decay_q);
    else if (double)
      window_multiple = 17'(decay_q) <<< 1;
    else
      window_multiple = '0;

    if (negative)
      window_multiple = ~window_multiple;

    window_addend   = 19'(window_multiple);
    window_sum_in   = first ? '0 : 19'(window_sum);
    window_carry_in = first ? '0 : 19'(window_carry);

    window_sum_next   = window_sum_in ^ window_carry_in ^ window_addend;
    window_majority   = (window_sum_in[17:0] & window_carry_in[17:0]) | (window_sum_in[17:0] & window_addend[17:0]) | (window_carry_in[17:0] & window_addend[17:0]);
    window_carry_next = {window_majority, negative};
    window_pair       = window_sum_next[1:0] + window_carry_next[1:0] + 3'(window_bit & !first);
  end

  always_ff @(posedge clk) begin
    window_sum    <= window_sum_next[18:2];
    window_carry  <= window_carry_next[18:2];
    window_bit    <= window_pair[2];
    window_last   <= window_pair[1:0];
    window_sticky <= !first && (window_sticky || window_last != 2'd0);
  end

  // ==========================================================================
  // Rounding
  // ==========================================================================

  // The carry-save halves are added over two cycles, low bits first, and the
  // results are rounded half to even:
  //   tap    = RHE(u * w / 2^26)
  //   next w = RHE(w * decay / 2^15)
  // These registers load in every cycle and are read only in the cycle after
  // finish, rounding or scaling. No saturation is needed. |u| < 2^26 and
  // |w| < 2^15 keep the tap within +-32766, and |w * decay| <= 32767 * 2^15
  // keeps the window within +-32767.
  logic [14:0]        tap_low_total;
  logic [3:0]         tap_low_bits;
  logic               tap_round;
  logic               tap_low_carry;
  logic               tap_low_sticky;
  logic [11:0]        tap_sum_high;
  logic [11:0]        tap_carry_high;
  logic [15:0]        tap_floor;
  logic               tap_half;
  logic               tap_rest;
  logic [14:0]        window_high;
  logic [2:0]         window_round;
  logic               tap_up;
  logic               window_up;

  always_comb begin
    tap_low_total = {1'b0, tap_sum[13:0]} + {1'b0, tap_carry[13:0]} + 15'(tap_bit);
  end

  always_ff @(posedge clk) begin
    tap_low_carry  <= tap_low_total[14];
    tap_low_bits   <= tap_low_total[13:10];
    tap_round      <= tap_low_total[9];
    tap_low_sticky <= tap_sticky || tap_low_total[8:0] != 9'd0;
    tap_sum_high   <= tap_sum[25:14];
    tap_carry_high <= tap_carry[25:14];
    window_high    <= window_sum[14:0] + window_carry[14:0] + 15'(window_bit);
    window_round   <= {window_last, window_sticky};

    tap_floor <= {tap_sum_high + tap_carry_high + 12'(tap_low_carry), tap_low_bits};
    tap_half  <= tap_round;
    tap_rest  <= tap_low_sticky;
  end

  always_comb begin
    tap_up    = tap_half & (tap_floor[0] | tap_rest);
    window_up = window_round[1] & (window_round[2] | window_round[0]);
  end

  always_ff @(posedge clk) begin
    if (load) begin
      decay_q <= decay;
      window  <= WINDOW_START;
    end else if (rounding) begin
      window  <= {window_high[14:0], window_round[2]} + 16'(window_up);
    end

    tap_valid <= scaling && !load;
    tap       <= tap_floor + 16'(tap_up);
  end

endmodule
