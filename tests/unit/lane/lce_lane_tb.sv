// ============================================================================
// lce_lane_tb.sv  Lane testbench against reference model vectors
// ============================================================================

module lce_lane_tb;
  import lce_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  localparam int MAX_PASSES = 64;
  localparam int MAX_LINES  = 512;
  localparam int MAX_WORDS  = MAX_LINES * 32;
  localparam int WATCHDOG   = 200000;

  logic [31:0] sizes    [2];
  logic [63:0] passes   [MAX_PASSES];
  logic [4:0]  lines    [MAX_LINES];
  logic [31:0] samples  [MAX_WORDS];
  logic [31:0] weights  [MAX_WORDS];
  logic [31:0] expected [MAX_WORDS];

  string directory;
  int    stall;
  int    pass_count;
  int    line_count;

  initial begin
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/unit_lane";
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    $readmemh({directory, "/sizes.hex"}, sizes);
    pass_count = int'(sizes[0]);
    line_count = int'(sizes[1]);
    $readmemh({directory, "/passes.hex"}, passes, 0, pass_count - 1);
    $readmemh({directory, "/lines.hex"}, lines, 0, line_count - 1);
    $readmemh({directory, "/samples.hex"}, samples, 0, 32 * line_count - 1);
    $readmemh({directory, "/weights.hex"}, weights, 0, 32 * line_count - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, 32 * line_count - 1);
  end

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en;
  logic        advance;
  logic        in_valid;
  logic        in_first;
  logic [4:0]  in_line;
  logic [31:0] in_data;
  logic        inverse;
  logic [1:0]  mult_mode;
  logic [4:0]  shift;
  logic [31:0] weight;
  logic        out_valid;
  logic [4:0]  out_line;
  logic [4:0]  out_index;
  logic [31:0] out_data;
  logic        peak_clear;
  logic [14:0] peak;
  logic        peak_negative;

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  lce_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_line       (in_line),
    .in_data       (in_data),
    .inverse       (inverse),
    .mult_mode     (mult_mode),
    .shift         (shift),
    .weight        (weight),
    .out_valid     (out_valid),
    .out_line      (out_line),
    .out_index     (out_index),
    .out_data      (out_data),
    .peak_clear    (peak_clear),
    .peak          (peak),
    .peak_negative (peak_negative)
  );

  // ==========================================================================
  // Checker
  // ==========================================================================

  function automatic logic [4:0] reverse(input logic [4:0] value);
    reverse = {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic int top_bit(input logic [14:0] value);
    top_bit = -1;
    for (int i = 0; i < 15; i++)
      if (value[i])
        top_bit = i;
  endfunction

  int errors   = 0;
  int received = 0;

  // The pass being sent, and the output count at its end
  int          pass_index   = -1;
  int          pass_stop    = 0;
  logic [63:0] pass_setting = '0;
  bit          pass_ended   = 1'b0;
  int          pass_reads   = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("MISMATCH %s", message);
  endtask

  // Every output is presented from one advancing edge to the next
  always @(posedge clk) begin
    if (rst_n && advance && out_valid) begin
      if (received >= 32 * line_count) begin
        fail($sformatf("output beyond the vectors: line %0d index %0d", out_line, out_index));
      end else begin
        if (out_line !== lines[received / 32])
          fail($sformatf("output %0d line %0d, expected %0d", received, out_line, lines[received / 32]));
        if (out_index !== reverse(5'(received % 32)))
          fail($sformatf("output %0d index %0d, expected %0d", received, out_index, reverse(5'(received % 32))));
        if (out_data !== expected[received])
          fail($sformatf("output %0d data %08h, expected %08h", received, out_data, expected[received]));
      end
      received++;
      if (received == pass_stop)
        pass_ended = 1'b1;
    end
  end

  // The sequencer reads the flags in the cycle after a pass's last result,
  // before the next advancing edge takes that result into the registers.
  // Here peak carries the highest set bit of the largest magnitude only.
  always @(negedge clk) begin
    if (pass_ended) begin
      pass_ended = 1'b0;
      pass_reads++;
      if (top_bit(peak) != top_bit(pass_setting[30:16]))
        fail($sformatf("pass %0d peak %04h after the last result, largest %0d", pass_index, peak,
                       pass_setting[30:16]));
      if (peak_negative !== pass_setting[31])
        fail($sformatf("pass %0d peak_negative %0b after the last result, expected %0b",
                       pass_index, peak_negative, pass_setting[31]));
    end
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  logic [31:0] weight_at [int];
  int          advances = 0;
  int          cycles   = 0;

  task automatic scramble();
    in_valid   = 1'($urandom);
    in_first   = 1'($urandom);
    in_line    = 5'($urandom);
    in_data    = $urandom;
    weight     = $urandom;
    peak_clear = 1'($urandom);
  endtask

  task automatic tick(input logic step);
    advance = step;
    @(posedge clk);
    cycles++;
    if (step)
      advances++;
    if (cycles > WATCHDOG) begin
      $display("BENCH FAIL watchdog after %0d cycles", cycles);
      $finish;
    end
  endtask

  task automatic flush(input int count);
    logic step;
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      scramble();
      in_first = 1'b0;
      step     = ($urandom_range(99) >= stall);
      if (step) begin
        in_valid   = 1'b0;
        weight     = weight_at.exists(advances) ? weight_at[advances] : $urandom;
        peak_clear = 1'b0;
      end
      tick(step);
    end
  endtask

  task automatic advance_idle(input int count);
    int target;
    target = advances + count;
    while (advances < target)
      flush(1);
  endtask

  initial begin
    int line_base;
    int word_base;

    // Reset with the lane stalled
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    inverse   = 1'b0;
    mult_mode = 2'd0;
    shift     = 5'd0;
    scramble();
    advance   = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (out_valid !== 1'b0 || peak !== 15'd0 || peak_negative !== 1'b0)
      fail("lane not cleared by a reset with advance low");

    line_base = 0;
    word_base = 0;
    for (int p = 0; p < pass_count; p++) begin
      logic [63:0] setting;
      int          count;
      int          start;
      int          clear_at;
      int          sent;
      logic        opening;

      setting   = passes[p];
      count     = 32 * int'(setting[15:8]);
      clear_at  = int'(setting[41:32]);
      start     = received;
      sent      = 0;
      opening   = 1'b1;
      inverse   = setting[0];
      mult_mode = setting[2:1];
      shift     = setting[7:3];
      pass_index   = p;
      pass_setting = setting;
      pass_stop    = start + count;

      while (received < start + count) begin
        logic step;
        @(negedge clk);
        step = ($urandom_range(99) >= stall);
        scramble();
        if (step) begin
          if (sent < count) begin
            in_valid = 1'b1;
            in_first = (sent % 32 == 0);
            in_line  = lines[line_base + sent / 32];
            in_data  = samples[word_base + sent];
            weight_at[advances + LANE_KERNEL_LATENCY] = weights[word_base + sent];
          end else begin
            in_valid = 1'b0;
            in_first = 1'b0;
          end
          weight     = weight_at.exists(advances) ? weight_at[advances] : $urandom;
          peak_clear = opening || (clear_at != 0 && out_valid && received == start + clear_at);
        end
        tick(step);
        if (step) begin
          if (sent < count)
            sent++;
          opening = 1'b0;
        end
      end

      // The peak follows the output by one advancing edge
      advance_idle(1);
      @(negedge clk);
      if (peak !== setting[30:16])
        fail($sformatf("pass %0d peak %0d, expected %0d", p, peak, setting[30:16]));
      if (peak_negative !== setting[31])
        fail($sformatf("pass %0d peak_negative %0b, expected %0b", p, peak_negative, setting[31]));
      line_base += count / 32;
      word_base += count;
      flush($urandom_range(40));
    end

    // Nothing more may leave
    flush(120);

    $display("FIGURE cycles %0d", cycles);
    $display("lane: %0d passes, %0d outputs, %0d advancing cycles, stall %0d%%", pass_count, received, advances, stall);
    if (errors == 0 && received == 32 * line_count && pass_reads == pass_count)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, %0d of %0d outputs, flags read after %0d of %0d passes",
               errors, received, 32 * line_count, pass_reads, pass_count);
    $finish;
  end

endmodule
