// ============================================================================
// tb_output_convert.sv  Testbench of the output conversion against the model
// ============================================================================

module tb_output_convert;

  localparam int LATENCY = 3;

  logic              clk = 1'b0;
  logic              enable;
  logic signed [9:0] exponent;
  logic              flagged;
  logic [63:0]       values;
  logic [63:0]       words;
  logic              overflow;

  always #5 clk = ~clk;

  lce_output_convert dut (
    .clk      (clk),
    .enable   (enable),
    .exponent (exponent),
    .flagged  (flagged),
    .values   (values),
    .words    (words),
    .overflow (overflow)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [9:0]  vector_exponent [$];
  logic        vector_flagged  [$];
  logic [63:0] vector_values   [$];
  logic [64:0] expected        [$];

  task automatic load(input string path);
    int          file;
    logic [9:0]  field;
    logic        flag;
    logic [15:0] value [4];
    logic [15:0] word [4];
    logic        infinite;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", field, flag,
                   value[0], value[1], value[2], value[3],
                   word[0], word[1], word[2], word[3], infinite) == 11) begin
      vector_exponent.push_back(field);
      vector_flagged.push_back(flag);
      vector_values.push_back({value[3], value[2], value[1], value[0]});
      expected.push_back({infinite, word[3], word[2], word[1], word[0]});
    end
    $fclose(file);
    if (expected.size() == 0)
      $fatal(1, "no vectors in %s", path);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus and check
  // --------------------------------------------------------------------------

  logic [64:0] pipe_value [LATENCY];
  logic        pipe_valid [LATENCY];
  logic [31:0] pipe_index [LATENCY];
  int          errors;
  int          checked;

  initial begin
    string directory;
    int    next;
    if (!$value$plusargs("vectors=%s", directory))
      $fatal(1, "missing +vectors=");
    load({directory, "/output_convert.txt"});
    for (int stage = 0; stage < LATENCY; stage++)
      pipe_valid[stage] = 1'b0;
    errors   = 0;
    checked  = 0;
    next     = 0;
    enable   = 1'b0;
    exponent = 10'sd0;
    flagged  = 1'b0;
    values   = 64'd0;

    while (checked < expected.size()) begin
      @(negedge clk);

      if (pipe_valid[LATENCY-1]) begin
        checked++;
        if ({overflow, words} !== pipe_value[LATENCY-1]) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH exponent %03h flagged %b values %016h: %b %016h, expected %b %016h",
                     vector_exponent[pipe_index[LATENCY-1]], vector_flagged[pipe_index[LATENCY-1]],
                     vector_values[pipe_index[LATENCY-1]], overflow, words,
                     pipe_value[LATENCY-1][64], pipe_value[LATENCY-1][63:0]);
        end
      end

      enable   = ($urandom_range(0, 3) != 0);
      exponent = $urandom();
      flagged  = $urandom();
      values   = {$urandom(), $urandom()};
      if (enable) begin
        for (int stage = LATENCY - 1; stage > 0; stage--) begin
          pipe_valid[stage] = pipe_valid[stage-1];
          pipe_value[stage] = pipe_value[stage-1];
          pipe_index[stage] = pipe_index[stage-1];
        end
        pipe_valid[0] = next < expected.size();
        if (next < expected.size()) begin
          exponent      = vector_exponent[next];
          flagged       = vector_flagged[next];
          values        = vector_values[next];
          pipe_value[0] = expected[next];
          pipe_index[0] = next;
          next++;
        end
      end
    end

    $display("RESULT output_convert vectors %0d errors %0d", checked, errors);
    if (errors != 0)
      $fatal(1, "FAIL output_convert");
    $display("PASS output_convert");
    $finish;
  end

endmodule
