// ============================================================================
// tb_output_unit.sv  Testbench of the output unit with random stalls
// ============================================================================

module tb_output_unit;

  localparam int DRAIN_LATENCY = 2;

  logic              clk = 1'b0;
  logic              rst_n;

  logic              drain_start;
  logic signed [9:0] drain_exponent;
  logic [7:0]        drain_beats;
  logic              drain_last;
  logic              drain_flagged;
  logic              drain_busy;

  logic              drain_read;
  logic [4:0]        drain_row;
  logic [2:0]        drain_quad;
  logic [63:0]       drain_data;
  logic [5:0]        drained_rows;

  logic [63:0]       x2_tdata;
  logic              x2_tvalid;
  logic              x2_tlast;
  logic              x2_tready;

  logic [63:0]       out_tdata;
  logic              out_tvalid;
  logic              out_tlast;
  logic              out_tready;

  logic              err_overflow;
  logic              err_x2_last;
  logic              frame_done;
  logic              channel_done;

  always #5 clk = ~clk;

  lce_output_unit dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .drain_start    (drain_start),
    .drain_exponent (drain_exponent),
    .drain_beats    (drain_beats),
    .drain_last     (drain_last),
    .drain_flagged  (drain_flagged),
    .drain_busy     (drain_busy),
    .drain_read     (drain_read),
    .drain_row      (drain_row),
    .drain_quad     (drain_quad),
    .drain_data     (drain_data),
    .drained_rows   (drained_rows),
    .x2_tdata       (x2_tdata),
    .x2_tvalid      (x2_tvalid),
    .x2_tlast       (x2_tlast),
    .x2_tready      (x2_tready),
    .out_tdata      (out_tdata),
    .out_tvalid     (out_tvalid),
    .out_tlast      (out_tlast),
    .out_tready     (out_tready),
    .err_overflow   (err_overflow),
    .err_x2_last    (err_x2_last),
    .frame_done     (frame_done),
    .channel_done   (channel_done)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [19:0] frames  [$];
  logic [63:0] banks   [$];
  logic [64:0] gates   [$];
  logic [64:0] outputs [$];
  int          expected_frames;
  int          expected_channels;
  int          expected_overflow;
  int          expected_x2_last;

  function automatic int open_file(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    return file;
  endfunction

  task automatic load(input string directory);
    int          file;
    logic [9:0]  exponent;
    logic [7:0]  beats;
    logic        last;
    logic        flagged;
    logic [63:0] data;

    file = open_file({directory, "/output_frames.txt"});
    while ($fscanf(file, "%h %h %h %h\n", exponent, beats, last, flagged) == 4)
      frames.push_back({exponent, beats, last, flagged});
    $fclose(file);

    file = open_file({directory, "/output_banks.txt"});
    while ($fscanf(file, "%h\n", data) == 1)
      banks.push_back(data);
    $fclose(file);

    file = open_file({directory, "/output_x2.txt"});
    while ($fscanf(file, "%h %h\n", last, data) == 2)
      gates.push_back({last, data});
    $fclose(file);

    file = open_file({directory, "/output_beats.txt"});
    while ($fscanf(file, "%h %h\n", last, data) == 2)
      outputs.push_back({last, data});
    $fclose(file);

    file = open_file({directory, "/output_counts.txt"});
    if ($fscanf(file, "%d %d %d %d\n", expected_frames, expected_channels,
                expected_overflow, expected_x2_last) != 4)
      $fatal(1, "bad output_counts.txt");
    $fclose(file);

    if (frames.size() != expected_frames || banks.size() != 128 * frames.size()
        || gates.size() == 0 || outputs.size() != gates.size())
      $fatal(1, "inconsistent vector files in %s", directory);
  endtask

  // ==========================================================================
  // Sequencer, network and stream models
  // ==========================================================================

  bit          stalls;
  int          cycle;
  int          errors;
  int          frame_index;
  int          active_frame;
  bit          frame_active;
  int          start_wait;
  int          reads_seen;
  int          captured;
  int          x2_index;
  int          out_index;
  int          frames_done;
  int          channels_done;
  int          overflow_count;
  int          x2_last_count;
  int          frame_end_beats;
  int          start_cycle;
  int          longest_drain;
  logic        last_sent_tlast;
  logic [63:0] stage_data [DRAIN_LATENCY];
  logic        stage_valid [DRAIN_LATENCY];
  logic [65:0] held_output;
  bit          output_held;

  assign drain_data = stage_data[DRAIN_LATENCY-1];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic clear_state();
    frame_index     = 0;
    active_frame    = -1;
    frame_active    = 1'b0;
    start_wait      = -1;
    reads_seen      = 0;
    captured        = 0;
    x2_index        = 0;
    out_index       = 0;
    frames_done     = 0;
    channels_done   = 0;
    overflow_count  = 0;
    x2_last_count   = 0;
    frame_end_beats = 0;
    longest_drain   = 0;
    output_held     = 1'b0;
    last_sent_tlast = 1'b0;
  endtask

  function automatic int frame_beats(input int index);
    return int'(frames[index][9:2]);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      drain_start <= 1'b0;
      x2_tvalid   <= 1'b0;
      out_tready  <= 1'b0;
      for (int stage = 0; stage < DRAIN_LATENCY; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_data[stage]  <= 64'd0;
      end
    end else begin

      // Network: data returns exactly DRAIN_LATENCY cycles after the read
      if (drained_rows > 6'd16)
        fail("drained_rows above 16");
      else if (frame_active) begin
        if (drained_rows == 6'd16 && captured != frame_beats(active_frame))
          fail($sformatf("all rows reported drained after %0d of %0d beats", captured,
                         frame_beats(active_frame)));
        if (drained_rows != 6'd16 && 8 * int'(drained_rows) > captured)
          fail($sformatf("%0d rows reported drained after %0d beats", drained_rows, captured));
      end
      if (stage_valid[DRAIN_LATENCY-1])
        captured++;
      for (int stage = DRAIN_LATENCY - 1; stage > 0; stage--) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_data[stage]  <= stage_data[stage-1];
      end
      stage_valid[0] <= drain_read;
      stage_data[0]  <= {$urandom(), $urandom()};
      if (drain_read) begin
        if (!frame_active || reads_seen >= frame_beats(active_frame))
          fail("drain read beyond the frame");
        else begin
          if (drain_row != 5'(16 + reads_seen / 8) || drain_quad != 3'(reads_seen % 8))
            fail($sformatf("read %0d at row %0d quad %0d", reads_seen, drain_row, drain_quad));
          stage_data[0] <= banks[128 * active_frame + reads_seen];
        end
        reads_seen++;
      end

      // Drain commands, one frame at a time
      if (drain_start) begin
        frame_active = 1'b1;
        reads_seen   = 0;
        captured     = 0;
        start_cycle  = cycle;
      end
      drain_start <= 1'b0;
      if (!drain_start && !drain_busy && frame_index < frames.size()) begin
        if (start_wait < 0)
          start_wait = stalls ? $urandom_range(0, 40) : 0;
        if (start_wait == 0) begin
          drain_start <= 1'b1;
          {drain_exponent, drain_beats, drain_last, drain_flagged} <= frames[frame_index];
          active_frame = frame_index;
          frame_index++;
          start_wait = -1;
        end else begin
          start_wait--;
        end
      end

      // x2 stream: valid is held until the beat is taken
      if (x2_tvalid && x2_tready)
        x2_index++;
      if (!(x2_tvalid && !x2_tready)) begin
        if (x2_index < gates.size() && (!stalls || $urandom_range(0, 3) != 0)) begin
          x2_tvalid <= 1'b1;
          {x2_tlast, x2_tdata} <= gates[x2_index];
        end else begin
          x2_tvalid <= 1'b0;
          {x2_tlast, x2_tdata} <= 65'({$urandom(), $urandom(), $urandom()});
        end
      end

      // Output stream
      if (output_held && (!out_tvalid || {out_tlast, out_tdata} !== held_output[64:0]))
        fail("output beat changed before it was taken");
      output_held = out_tvalid && !out_tready;
      held_output = {1'b0, out_tlast, out_tdata};
      if (out_tvalid && out_tready) begin
        if (out_index >= outputs.size())
          fail("more output beats than expected");
        else if ({out_tlast, out_tdata} !== outputs[out_index])
          fail($sformatf("beat %0d: %b %016h, expected %b %016h", out_index, out_tlast,
                         out_tdata, outputs[out_index][64], outputs[out_index][63:0]));
        out_index++;
        last_sent_tlast = out_tlast;
      end
      out_tready <= !stalls || $urandom_range(0, 2) != 0;

      // Pulses
      if (frame_done) begin
        frame_end_beats += frame_beats(frames_done);
        if (out_index != frame_end_beats)
          fail($sformatf("frame_done after %0d beats, expected %0d", out_index, frame_end_beats));
        if (drain_busy)
          fail("drain_busy still high after frame_done");
        if (drained_rows != 6'd16)
          fail("drained_rows below 16 after the frame");
        if (frame_beats(frames_done) == 128 && cycle - start_cycle > longest_drain)
          longest_drain = cycle - start_cycle;
        frame_active = 1'b0;
        frames_done++;
      end
      if (channel_done) begin
        if (!frame_done || !last_sent_tlast)
          fail("channel_done without the channel's last beat");
        channels_done++;
      end
      if (frame_active && !drain_busy && !frame_done && cycle != start_cycle)
        fail("drain_busy low during a frame");
      if (err_overflow)
        overflow_count++;
      if (err_x2_last)
        x2_last_count++;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run(input bit with_stalls);
    int limit;
    @(negedge clk);
    stalls = with_stalls;
    rst_n  = 1'b0;
    repeat (4) @(negedge clk);
    clear_state();
    rst_n = 1'b1;
    limit = 100000;
    while ((out_index < outputs.size() || frames_done < frames.size()) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (20) @(posedge clk);
    if (limit == 0)
      fail($sformatf("time-out: %0d of %0d beats, %0d of %0d frames", out_index,
                     outputs.size(), frames_done, frames.size()));
    if (x2_index != gates.size())
      fail($sformatf("%0d of %0d x2 beats taken", x2_index, gates.size()));
    if (channels_done != expected_channels)
      fail($sformatf("%0d channel_done pulses, expected %0d", channels_done, expected_channels));
    if (overflow_count != expected_overflow)
      fail($sformatf("%0d OVERFLOW pulses, expected %0d", overflow_count, expected_overflow));
    if (x2_last_count != expected_x2_last)
      fail($sformatf("%0d X2_LAST pulses, expected %0d", x2_last_count, expected_x2_last));
    $display("RUN output_unit stalls %0d: %0d beats, %0d frames, %0d channels, errors %0d",
             with_stalls, out_index, frames_done, channels_done, errors);
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory))
      $fatal(1, "missing +vectors=");
    load(directory);
    cycle  = 0;
    errors = 0;

    run(1'b1);
    run(1'b0);
    $display("THROUGHPUT output_unit 128-beat frame drained in %0d cycles from drain_start to frame_done",
             longest_drain);

    if (errors != 0)
      $fatal(1, "FAIL output_unit (%0d errors)", errors);
    $display("PASS output_unit");
    $finish;
  end

endmodule
