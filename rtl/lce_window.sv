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
  logic               finish;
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

    booth  = {window, 1'b0};
    triple = booth[2 * step_next +: 3];
  end

  // The digit is registered a cycle ahead, and step 0 is refreshed in every
  // idle cycle, so a new window is used from the next product.
  always_ff @(posedge clk) begin
    if (load) begin
      step   <= 3'd0;
      finish <= 1'b0;
    end else begin
      step   <= step_next;
      finish <= (step == 3'd7);
    end

    negative <= triple[2];
    single   <= triple[1] ^ triple[0];
    double   <= (triple == 3'b100) || (triple == 3'b011);
  end

  // ==========================================================================
  // Tap product
  // ==========================================================================

  // Each step adds digit * u and shifts two finished bits out of the sum
  logic signed [26:0] high;
  logic [15:0]        low;
  logic signed [27:0] tap_multiple;
  logic signed [28:0] tap_total;

  always_comb begin
    if (single)
      tap_multiple = 28'(projection);
    else if (double)
      tap_multiple = 28'(projection) <<< 1;
    else
      tap_multiple = '0;

    if (negative)
      tap_multiple = ~tap_multiple;

    if (step == 3'd0)
      tap_total = 29'(tap_multiple) + 29'(negative);
    else
      tap_total = 29'(high) + 29'(tap_multiple) + 29'(negative);
  end

  always_ff @(posedge clk) begin
    high <= tap_total[28:2];
    low  <= {tap_total[1:0], low[15:2]};
  end

  // ==========================================================================
  // Window product
  // ==========================================================================

  logic signed [15:0] window_high;
  logic [15:0]        window_low;
  logic signed [16:0] window_multiple;
  logic signed [17:0] window_total;

  always_comb begin
    if (single)
      window_multiple = 17'(decay_q);
    else if (double)
      window_multiple = 17'(decay_q) <<< 1;
    else
      window_multiple = '0;

    if (negative)
      window_multiple = ~window_multiple;

    if (step == 3'd0)
      window_total = 18'(window_multiple) + 18'(negative);
    else
      window_total = 18'(window_high) + 18'(window_multiple) + 18'(negative);
  end

  always_ff @(posedge clk) begin
    window_high <= window_total[17:2];
    window_low  <= {window_total[1:0], window_low[15:2]};
  end

  // ==========================================================================
  // Rounding
  // ==========================================================================

  // Round half to even: tap = RHE(u * w / 2^26), next w = RHE(w * decay / 2^15).
  // No saturation is needed. |u| < 2^26 and |w| < 2^15 keep the tap within
  // +-32766, and |w * decay| <= 32767 * 2^15 keeps the window within +-32767.
  logic tap_up;
  logic window_up;

  always_comb begin
    tap_up    = high[9] & (high[10] | (|high[8:0]) | (|low));
    window_up = window_low[14] & (window_low[15] | (|window_low[13:0]));
  end

  always_ff @(posedge clk) begin
    if (load) begin
      decay_q <= decay;
      window  <= WINDOW_START;
    end else if (finish) begin
      window  <= {window_high[14:0], window_low[15]} + 16'(window_up);
    end

    tap_valid <= finish && !load;
    tap       <= high[25:10] + 16'(tap_up);
  end

endmodule
