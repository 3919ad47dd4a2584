// ============================================================================
// tb_bf16_mul.sv  Testbench of the BF16 multiplier against model vectors
// ============================================================================

module tb_bf16_mul;

  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic        enable;
  logic [15:0] a;
  logic [15:0] b;
  logic [15:0] product;

  always #5 clk = ~clk;

  lce_bf16_mul dut (
    .clk     (clk),
    .enable  (enable),
    .a       (a),
    .b       (b),
    .product (product)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [15:0] operand_a [$];
  logic [15:0] operand_b [$];
  logic [15:0] expected  [$];

  task automatic load(input string path);
    int          file;
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%h %h %h\n", x, y, z) == 3) begin
      operand_a.push_back(x);
      operand_b.push_back(y);
      expected.push_back(z);
    end
    $fclose(file);
    if (expected.size() == 0)
      $fatal(1, "no vectors in %s", path);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus and check
  // --------------------------------------------------------------------------

  logic [15:0] pipe_value [LATENCY];
  logic        pipe_valid [LATENCY];
  logic [31:0] pipe_index [LATENCY];
  int          errors;
  int          checked;

  initial begin
    string directory;
    int    next;
    if (!$value$plusargs("vectors=%s", directory))
      $fatal(1, "missing +vectors=");
    load({directory, "/bf16_mul.txt"});
    for (int stage = 0; stage < LATENCY; stage++)
      pipe_valid[stage] = 1'b0;
    errors  = 0;
    checked = 0;
    next    = 0;
    enable  = 1'b0;
    a       = 16'd0;
    b       = 16'd0;

    while (checked < expected.size()) begin
      @(negedge clk);

      // Output after the last edge
      if (pipe_valid[LATENCY-1]) begin
        checked++;
        if (product !== pipe_value[LATENCY-1]) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH %04h * %04h = %04h, expected %04h",
                     operand_a[pipe_index[LATENCY-1]], operand_b[pipe_index[LATENCY-1]],
                     product, pipe_value[LATENCY-1]);
        end
      end

      // Inputs for the next edge, with random stalls
      enable = ($urandom_range(0, 3) != 0);
      if (enable) begin
        for (int stage = LATENCY - 1; stage > 0; stage--) begin
          pipe_valid[stage] = pipe_valid[stage-1];
          pipe_value[stage] = pipe_value[stage-1];
          pipe_index[stage] = pipe_index[stage-1];
        end
        pipe_valid[0] = next < expected.size();
        if (next < expected.size()) begin
          a             = operand_a[next];
          b             = operand_b[next];
          pipe_value[0] = expected[next];
          pipe_index[0] = next;
          next++;
        end else begin
          a = $urandom();
          b = $urandom();
        end
      end else begin
        a = $urandom();
        b = $urandom();
      end
    end

    $display("RESULT bf16_mul vectors %0d errors %0d", checked, errors);
    if (errors != 0)
      $fatal(1, "FAIL bf16_mul");
    $display("PASS bf16_mul");
    $finish;
  end

endmodule
