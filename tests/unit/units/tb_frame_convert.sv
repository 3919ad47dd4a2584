// ============================================================================
// tb_frame_convert.sv  Testbench of the frame conversion against the model
// ============================================================================

module tb_frame_convert;

  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic        enable;
  logic [7:0]  frame_exponent;
  logic [63:0] words;
  logic [3:0]  zero;
  logic [63:0] samples;

  always #5 clk = ~clk;

  lce_frame_convert dut (
    .clk            (clk),
    .enable         (enable),
    .frame_exponent (frame_exponent),
    .words          (words),
    .zero           (zero),
    .samples        (samples)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [7:0]  vector_exponent [$];
  logic [63:0] vector_words    [$];
  logic [3:0]  vector_zero     [$];
  logic [63:0] expected        [$];

  task automatic load(input string path);
    int          file;
    logic [7:0]  exponent;
    logic [15:0] word [4];
    logic [3:0]  mask;
    logic [15:0] sample [4];
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h\n", exponent,
                   word[0], word[1], word[2], word[3], mask,
                   sample[0], sample[1], sample[2], sample[3]) == 10) begin
      vector_exponent.push_back(exponent);
      vector_words.push_back({word[3], word[2], word[1], word[0]});
      vector_zero.push_back(mask);
      expected.push_back({sample[3], sample[2], sample[1], sample[0]});
    end
    $fclose(file);
    if (expected.size() == 0)
      $fatal(1, "no vectors in %s", path);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus and check
  // --------------------------------------------------------------------------

  logic [63:0] pipe_value [LATENCY];
  logic        pipe_valid [LATENCY];
  logic [31:0] pipe_index [LATENCY];
  int          errors;
  int          checked;

  initial begin
    string directory;
    int    next;
    if (!$value$plusargs("vectors=%s", directory))
      $fatal(1, "missing +vectors=");
    load({directory, "/frame_convert.txt"});
    for (int stage = 0; stage < LATENCY; stage++)
      pipe_valid[stage] = 1'b0;
    errors         = 0;
    checked        = 0;
    next           = 0;
    enable         = 1'b0;
    frame_exponent = 8'd0;
    words          = 64'd0;
    zero           = 4'd0;

    while (checked < expected.size()) begin
      @(negedge clk);

      if (pipe_valid[LATENCY-1]) begin
        checked++;
        if (samples !== pipe_value[LATENCY-1]) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH E %02h words %016h zero %h: %016h, expected %016h",
                     vector_exponent[pipe_index[LATENCY-1]], vector_words[pipe_index[LATENCY-1]],
                     vector_zero[pipe_index[LATENCY-1]], samples, pipe_value[LATENCY-1]);
        end
      end

      enable         = ($urandom_range(0, 3) != 0);
      frame_exponent = $urandom();
      words          = {$urandom(), $urandom()};
      zero           = $urandom();
      if (enable) begin
        for (int stage = LATENCY - 1; stage > 0; stage--) begin
          pipe_valid[stage] = pipe_valid[stage-1];
          pipe_value[stage] = pipe_value[stage-1];
          pipe_index[stage] = pipe_index[stage-1];
        end
        pipe_valid[0] = next < expected.size();
        if (next < expected.size()) begin
          frame_exponent = vector_exponent[next];
          words          = vector_words[next];
          zero           = vector_zero[next];
          pipe_value[0]  = expected[next];
          pipe_index[0]  = next;
          next++;
        end
      end
    end

    $display("RESULT frame_convert vectors %0d errors %0d", checked, errors);
    if (errors != 0)
      $fatal(1, "FAIL frame_convert");
    $display("PASS frame_convert");
    $finish;
  end

endmodule
