// ============================================================================
// lce_lane.sv  One FFT lane: kernel, multiplier and twiddle ROM
// ============================================================================

module lce_lane
  import lce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              advance,

  // Samples
  input  logic              in_valid,
  input  logic              in_first,
  input  logic [4:0]        in_line,
  input  logic [31:0]       in_data,

  // Pass settings
  input  logic              inverse,
  input  logic [1:0]        mult_mode,
  input  logic signed [4:0] shift,

  // Weight of the sample that entered LANE_KERNEL_LATENCY advancing cycles
  // earlier, taken on this advancing edge
  input  logic [31:0]       weight,

  // Results
  output logic              out_valid,
  output logic [4:0]        out_line,
  output logic [4:0]        out_index,
  output logic [31:0]       out_data,

  // Pass maximum. The highest set bit of peak is that of the largest
  // magnitude since the clear, and peak_negative tells whether any component
  // since the clear was negative, the output of the last advancing edge
  // included in both.
  input  logic              peak_clear,
  output logic [14:0]       peak,
  output logic              peak_negative
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Advancing cycles after the kernel's input register. The twiddle
  // exponent is formed four cycles ahead of the kernel's output, which
  // leaves two for the lookup and one for the multiplier's recoding.
  localparam int KERNEL   = 44;
  localparam int OUTPUT   = KERNEL + LANE_MULT_LATENCY - 1;
  localparam int EXPONENT = KERNEL - 4;

  localparam logic [1:0] MODE_NONE   = 2'd0;
  localparam logic [1:0] MODE_WEIGHT = 2'd2;

  function automatic logic [4:0] reverse(input logic [4:0] value);
    reverse = {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The gate also opens during reset, because the control flops behind it
  // have a synchronous reset and the sequencer may hold advance low then.
  logic gated_clk;

  lce_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (advance | ~rst_n),
    .test_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        input_valid;
  logic        input_first;
  logic [4:0]  input_line;
  logic [31:0] input_data;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= in_valid;
  end

  always_ff @(posedge gated_clk) begin
    input_first <= in_first;
    input_line  <= in_line;
    input_data  <= in_data;
  end

  // Pass settings, held for the whole pass
  logic       inverse_q;
  logic [1:0] mode_q;
  logic [4:0] shift_q;

  always_ff @(posedge gated_clk) begin
    inverse_q <= inverse;
    mode_q    <= mult_mode;
    shift_q   <= shift;
  end

  // ==========================================================================
  // Normalizing shift
  // ==========================================================================

  // A negative shift is one step right, rounded half to even
  function automatic logic [15:0] normalize(input logic [15:0] value, input logic [4:0] amount);
    if (amount[4])
      normalize = {value[15], value[15:1]} + 16'(value[1] & value[0]);
    else
      normalize = value << amount[3:0];
  endfunction

  logic [31:0] kernel_in;

  always_ff @(posedge gated_clk) begin
    kernel_in <= {normalize(input_data[31:16], shift_q), normalize(input_data[15:0], shift_q)};
  end

  // Position of the sample in kernel_in
  logic [4:0] position;
  logic [4:0] position_next;

  assign position_next = input_first ? 5'd0 : position + 5'd1;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      position <= 5'd0;
    else
      position <= position_next;
  end

  // ==========================================================================
  // Side band
  // ==========================================================================

  logic [OUTPUT:0]      valid_delay;
  logic [OUTPUT:0][4:0] line_delay;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int i = 0; i <= OUTPUT; i++)
        valid_delay[i] <= 1'b0;
    end else begin
      valid_delay[0] <= input_valid;
      for (int i = 1; i <= OUTPUT; i++)
        valid_delay[i] <= valid_delay[i - 1];
    end
  end

  always_ff @(posedge gated_clk) begin
    line_delay[0] <= input_line;
    for (int i = 1; i <= OUTPUT; i++)
      line_delay[i] <= line_delay[i - 1];
  end

  // ==========================================================================
  // Kernel
  // ==========================================================================

  logic [31:0] spectrum;

  lce_kernel u_kernel (
    .clk           (gated_clk),
    .inverse       (inverse_q),
    .next_position (position_next),
    .data_in       (kernel_in),
    .data_out      (spectrum)
  );

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  // Twiddle W1024^(line * k), k the natural index of the bin
  logic [4:0]  bin;
  logic [9:0]  exponent;
  logic [31:0] twiddle;

  always_ff @(posedge gated_clk) begin
    bin      <= reverse(position_next - 5'(EXPONENT));
    exponent <= line_delay[EXPONENT] * bin;
  end

  lce_twiddle u_twiddle (
    .clk      (gated_clk),
    .inverse  (inverse_q),
    .exponent (exponent),
    .twiddle  (twiddle)
  );

  // The weight enters one cycle ahead of its value. Mode 3 is reserved and
  // takes the twiddle.
  logic [31:0] factor;

  assign factor = (mode_q == MODE_WEIGHT) ? weight : twiddle;

  lce_cmul u_multiply (
    .clk     (gated_clk),
    .bypass  (mode_q == MODE_NONE),
    .value   (spectrum),
    .weight  (factor),
    .product (out_data)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic [4:0] index;

  always_ff @(posedge gated_clk) begin
    index <= reverse(position_next - 5'(OUTPUT));
  end

  assign out_valid = valid_delay[OUTPUT];
  assign out_line  = line_delay[OUTPUT];
  assign out_index = index;

  // ==========================================================================
  // Peak recorder
  // ==========================================================================

  // The larger magnitude of an output is registered first, together with
  // its valid and the clear of the same cycle, so peak_q follows one
  // advancing edge behind the output. The sequencer reads the peak in the
  // cycle after a pass's last result, before the edge that takes that
  // result into peak_q, so the output also carries the registered
  // candidate: the OR of the two has the highest set bit of the larger.
  logic [14:0] size_real;
  logic [14:0] size_imag;
  logic [14:0] size;
  logic        sign;
  logic        seen;
  logic        clear;

  assign size_real = out_data[14:0] ^ {15{out_data[15]}};
  assign size_imag = out_data[30:16] ^ {15{out_data[31]}};

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      seen <= 1'b0;
    else
      seen <= out_valid;
  end

  always_ff @(posedge gated_clk) begin
    size  <= (size_real > size_imag) ? size_real : size_imag;
    sign  <= out_data[15] | out_data[31];
    clear <= peak_clear;
  end

  logic [14:0] peak_q;
  logic [14:0] kept;
  logic [14:0] candidate;

  assign kept      = clear ? 15'd0 : peak_q;
  assign candidate = seen ? size : 15'd0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      peak_q <= 15'd0;
    else if (candidate > kept)
      peak_q <= candidate;
    else
      peak_q <= kept;
  end

  assign peak = kept | candidate;

  // A pass whose largest magnitude is 0 wrote only 0 and -1, and the
  // sequencer tells the two apart by this flag
  logic negative_q;
  logic negative_kept;
  logic negative_candidate;

  assign negative_kept      = clear ? 1'b0 : negative_q;
  assign negative_candidate = seen & sign;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      negative_q <= 1'b0;
    else
      negative_q <= negative_kept | negative_candidate;
  end

  assign peak_negative = negative_kept | negative_candidate;

endmodule
