// ============================================================================
// lce_generator_tb.sv  Generator testbench against reference model taps
// ============================================================================

module lce_generator_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  localparam int MAX_FILTERS = 64;
  localparam int WORDS       = 64;
  localparam int WATCHDOG    = 8000;

  logic [31:0]  sizes    [1];
  logic [799:0] settings [MAX_FILTERS];
  logic [127:0] expected [MAX_FILTERS * WORDS];
  logic [15:0]  flags    [MAX_FILTERS];

  string directory;
  int    filter_count;
  int    abort_after;

  initial begin
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/unit_generator";
    if (!$value$plusargs("abort_after=%d", abort_after))
      abort_after = 3;
    $readmemh({directory, "/sizes.hex"}, sizes);
    filter_count = int'(sizes[0]);
    $readmemh({directory, "/settings.hex"}, settings, 0, filter_count - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, WORDS * filter_count - 1);
    $readmemh({directory, "/flags.hex"}, flags, 0, filter_count - 1);
  end

  // ==========================================================================
  // Generator
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [639:0] hidden_weights;
  logic         start;
  logic [127:0] projection;
  logic [15:0]  decay;
  logic [9:0]   count;
  logic         busy;
  logic         done;
  logic [14:0]  tap_peak;
  logic         tap_negative;
  logic         tap_write;
  logic [5:0]   tap_address;
  logic [127:0] tap_data;

  always #0.5 clk = ~clk;

  lce_generator dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hidden_weights (hidden_weights),
    .start          (start),
    .projection     (projection),
    .decay          (decay),
    .count          (count),
    .busy           (busy),
    .done           (done),
    .tap_peak       (tap_peak),
    .tap_negative   (tap_negative),
    .tap_write      (tap_write),
    .tap_address    (tap_address),
    .tap_data       (tap_data)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("MISMATCH %s", message);
  endtask

  function automatic int top_bit(input logic [14:0] value);
    top_bit = -1;
    for (int i = 0; i < 15; i++)
      if (value[i])
        top_bit = i;
  endfunction

  // The descriptor inputs are only valid with start
  task automatic scramble();
    projection = {4{$urandom}};
    decay      = 16'($urandom);
    count      = 10'($urandom);
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      start = 1'b0;
      scramble();
      if (busy || done || tap_write)
        fail($sformatf("activity while idle: busy %0b done %0b write %0b", busy, done, tap_write));
    end
  endtask

  // Start a filter and follow it to its last word, or for a limited number
  // of cycles when a reset cuts it short. Returns the cycles up to done.
  task automatic run(input int filter, input int limit, output int cycles);
    logic [799:0] setting;
    int           words;
    int           base;

    setting = settings[filter];
    base    = WORDS * filter;
    words   = 0;
    cycles  = 0;

    @(negedge clk);
    if (busy)
      fail($sformatf("filter %0d: busy before start", filter));
    hidden_weights = setting[639:0];
    start          = 1'b1;
    projection     = setting[767:640];
    decay          = setting[783:768];
    count          = setting[793:784];

    forever begin
      @(negedge clk);
      cycles++;
      scramble();
      start = ($urandom_range(15) == 0);

      if (!busy)
        fail($sformatf("filter %0d: busy low %0d cycles after start", filter, cycles));

      if (tap_write) begin
        if (words >= WORDS)
          fail($sformatf("filter %0d: write beyond word 63", filter));
        else if (tap_address !== 6'(words))
          fail($sformatf("filter %0d: address %0d, expected %0d", filter, tap_address, words));
        else if (tap_data !== expected[base + words])
          fail($sformatf("filter %0d word %0d: %032h, expected %032h",
                         filter, words, tap_data, expected[base + words]));
        words++;
      end

      if (done !== (tap_write && words == WORDS))
        fail($sformatf("filter %0d: done %0b with %0d words written", filter, done, words));

      // The flags of the whole filter are valid with done, the last tap
      // included
      if (done === 1'b1) begin
        if (tap_negative !== flags[filter][15])
          fail($sformatf("filter %0d: tap_negative %0b, expected %0b", filter, tap_negative,
                         flags[filter][15]));
        if (top_bit(tap_peak) != top_bit(flags[filter][14:0]))
          fail($sformatf("filter %0d: tap_peak %04h, largest magnitude %0d", filter, tap_peak,
                         flags[filter][14:0]));
      end

      if (done || words >= WORDS || cycles >= limit)
        break;
      if (cycles >= WATCHDOG) begin
        fail($sformatf("filter %0d: no done after %0d cycles", filter, cycles));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int cycles;
    int longest;

    rst_n          = 1'b0;
    scan_en        = 1'b0;
    start          = 1'b0;
    hidden_weights = '0;
    scramble();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    longest = 0;
    for (int filter = 0; filter < filter_count; filter++) begin
      logic [799:0] setting;

      setting = settings[filter];
      run(filter, WATCHDOG, cycles);
      $display("filter %2d  count %3d  decay %6d  cycles %0d",
               filter, setting[793:784], $signed(setting[783:768]), cycles);
      if (cycles > longest)
        longest = cycles;
      idle($urandom_range(3) + 1);

      // A reset part way through a filter leaves the generator idle
      if (filter == abort_after) begin
        run(filter_count - 1, $urandom_range(3000) + 20, cycles);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        start = 1'b0;
        if (busy || done || tap_write)
          fail("generator active after reset");
        idle(3);
        $display("reset after %0d cycles of filter %0d", cycles, filter_count - 1);
      end
    end

    $display("FIGURE generator_cycles %0d", longest);
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS %0d filters", filter_count);
    $finish;
  end

endmodule
