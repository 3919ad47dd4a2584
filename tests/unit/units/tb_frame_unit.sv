// ============================================================================
// tb_frame_unit.sv  Testbench of the frame unit with random stalls
// ============================================================================

module tb_frame_unit;

  logic         clk = 1'b0;
  logic         rst_n;

  logic [127:0] in_tdata;
  logic         in_tvalid;
  logic         in_tuser;
  logic         in_tlast;
  logic         in_tready;

  logic         desc_valid;
  logic [127:0] desc_projection;
  logic [15:0]  desc_decay;
  logic [9:0]   desc_count;
  logic         desc_ready;
  logic         desc_accept;

  logic         fs_write;
  logic [7:0]   fs_write_address;
  logic [63:0]  fs_write_data;
  logic         store_busy;

  logic         half_free;
  logic         half_done;
  logic [7:0]   half_max_exponent;
  logic         half_flagged;
  logic [7:0]   half_beats;
  logic         half_first;
  logic         half_last;
  logic         half_ring;

  logic         err_taps;
  logic         err_reserved;
  logic         err_desc_last;
  logic         err_nonfinite;

  always #5 clk = ~clk;

  lce_frame_unit dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .in_tdata          (in_tdata),
    .in_tvalid         (in_tvalid),
    .in_tuser          (in_tuser),
    .in_tlast          (in_tlast),
    .in_tready         (in_tready),
    .desc_valid        (desc_valid),
    .desc_projection   (desc_projection),
    .desc_decay        (desc_decay),
    .desc_count        (desc_count),
    .desc_ready        (desc_ready),
    .desc_accept       (desc_accept),
    .fs_write          (fs_write),
    .fs_write_address  (fs_write_address),
    .fs_write_data     (fs_write_data),
    .store_busy        (store_busy),
    .half_free         (half_free),
    .half_done         (half_done),
    .half_max_exponent (half_max_exponent),
    .half_flagged      (half_flagged),
    .half_beats        (half_beats),
    .half_first        (half_first),
    .half_last         (half_last),
    .half_ring         (half_ring),
    .err_taps          (err_taps),
    .err_reserved      (err_reserved),
    .err_desc_last     (err_desc_last),
    .err_nonfinite     (err_nonfinite)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [129:0] stream         [$];
  logic [155:0] descriptors    [$];
  logic [71:0]  writes         [$];
  logic [19:0]  halves         [$];
  int           expected_desc_last;
  int           expected_nonfinite;

  function automatic int open_file(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    return file;
  endfunction

  task automatic load(input string directory);
    int           file;
    logic         user;
    logic         last;
    logic [127:0] data;
    logic [15:0]  decay;
    logic [9:0]   count;
    logic         taps;
    logic         reserved;
    logic [7:0]   address;
    logic [63:0]  word;
    logic [7:0]   maximum;
    logic         flagged;
    logic [7:0]   beats;
    logic         first;
    logic         ring;

    file = open_file({directory, "/frame_stream.txt"});
    while ($fscanf(file, "%h %h %h\n", user, last, data) == 3)
      stream.push_back({user, last, data});
    $fclose(file);

    file = open_file({directory, "/frame_descriptors.txt"});
    while ($fscanf(file, "%h %h %h %h %h\n", data, decay, count, taps, reserved) == 5)
      descriptors.push_back({data, decay, count, taps, reserved});
    $fclose(file);

    file = open_file({directory, "/frame_writes.txt"});
    while ($fscanf(file, "%h %h\n", address, word) == 2)
      writes.push_back({address, word});
    $fclose(file);

    file = open_file({directory, "/frame_halves.txt"});
    while ($fscanf(file, "%h %h %h %h %h %h\n", maximum, flagged, beats, first, last, ring) == 6)
      halves.push_back({maximum, flagged, beats, first, last, ring});
    $fclose(file);

    file = open_file({directory, "/frame_counts.txt"});
    if ($fscanf(file, "%d %d\n", expected_desc_last, expected_nonfinite) != 2)
      $fatal(1, "bad frame_counts.txt");
    $fclose(file);

    if (stream.size() == 0 || descriptors.size() == 0 || writes.size() == 0 || halves.size() == 0)
      $fatal(1, "empty vector file in %s", directory);
  endtask

  // ==========================================================================
  // Stream, sequencer and store models
  // ==========================================================================

  bit          stalls;
  int          cycle;
  int          errors;
  int          beat_index;
  int          desc_index;
  int          write_index;
  int          half_index;
  int          desc_last_count;
  int          nonfinite_count;
  int          accept_wait;
  int          generator_left;
  bit          generator_idle;
  bit          second_pushed;
  int          pairs_waiting;
  int          busy_left;
  int          blocked_left;
  int          last_half_done;
  int          half_end_writes;
  bit          check_errors;
  logic [1:0]  expected_errors;
  int          first_sample_cycle;
  int          last_write_cycle;
  int          sample_beats;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic clear_state();
    beat_index         = 0;
    desc_index         = 0;
    write_index        = 0;
    half_index         = 0;
    desc_last_count    = 0;
    nonfinite_count    = 0;
    accept_wait        = -1;
    generator_left     = 0;
    generator_idle     = 1'b1;
    second_pushed      = 1'b0;
    pairs_waiting      = 0;
    busy_left          = 0;
    blocked_left       = 0;
    last_half_done     = -100;
    half_end_writes    = 0;
    check_errors       = 1'b0;
    first_sample_cycle = -1;
    last_write_cycle   = 0;
    sample_beats       = 0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      in_tvalid   <= 1'b0;
      desc_ready  <= 1'b1;
      desc_accept <= 1'b0;
      store_busy  <= 1'b0;
      half_free   <= 1'b1;
    end else begin

      // Input stream: valid is held until the beat is taken. Beat 1 of a
      // pair may be taken only while the pair would be accepted.
      if (in_tvalid && in_tready) begin
        if (in_tuser) begin
          if (second_pushed) begin
            if (!generator_idle || pairs_waiting != 0)
              fail("beat 1 of a pair taken while the pair could not be accepted");
            pairs_waiting++;
          end
          second_pushed = !second_pushed;
        end else begin
          sample_beats++;
          if (first_sample_cycle < 0)
            first_sample_cycle = cycle;
        end
        beat_index++;
      end
      if (!(in_tvalid && !in_tready)) begin
        if (beat_index < stream.size() && (!stalls || $urandom_range(0, 4) != 0)) begin
          in_tvalid <= 1'b1;
          {in_tuser, in_tlast, in_tdata} <= stream[beat_index];
        end else begin
          in_tvalid <= 1'b0;
          {in_tuser, in_tlast, in_tdata} <= 130'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
        end
      end

      // Descriptor acceptance after a random wait
      if (desc_accept) begin
        if (!desc_valid)
          fail("desc_accept while no pair waits");
        else if (desc_index >= descriptors.size())
          fail("more descriptors than expected");
        else begin
          if ({desc_projection, desc_decay, desc_count} !== descriptors[desc_index][155:2])
            fail($sformatf("descriptor %0d: %032h %04h %03h, expected %032h %04h %03h", desc_index,
                           desc_projection, desc_decay, desc_count, descriptors[desc_index][155:28],
                           descriptors[desc_index][27:12], descriptors[desc_index][11:2]));
          expected_errors = descriptors[desc_index][1:0];
          desc_index++;
        end
        pairs_waiting--;
        generator_idle = 1'b0;
        generator_left = stalls ? $urandom_range(0, 300) : 0;
      end
      if (check_errors) begin
        if ({err_taps, err_reserved} !== expected_errors)
          fail($sformatf("descriptor errors %b%b, expected %b", err_taps, err_reserved, expected_errors));
      end else if (err_taps || err_reserved) begin
        fail("descriptor error pulse without an acceptance");
      end
      check_errors = desc_accept && desc_valid;

      // Generator busy after an acceptance, seen a cycle late on desc_ready
      desc_ready <= generator_idle;
      if (!generator_idle) begin
        if (generator_left == 0)
          generator_idle = 1'b1;
        else
          generator_left--;
      end

      desc_accept <= 1'b0;
      if (desc_valid && !desc_accept && generator_idle) begin
        if (accept_wait < 0)
          accept_wait = stalls ? $urandom_range(0, 30) : 0;
        if (accept_wait == 0) begin
          desc_accept <= 1'b1;
          accept_wait = -1;
        end else begin
          accept_wait--;
        end
      end

      // Pass 1 reads that hold the store, and ring halves still in use
      if (busy_left > 0)
        busy_left--;
      else if (stalls && $urandom_range(0, 40) == 0)
        busy_left = $urandom_range(1, 60);
      store_busy <= busy_left > 0;
      if (blocked_left > 0)
        blocked_left--;
      else if (stalls && $urandom_range(0, 30) == 0)
        blocked_left = $urandom_range(1, 80);
      half_free <= blocked_left == 0;

      // Frame store writes
      if (fs_write) begin
        last_write_cycle = cycle;
        if (store_busy)
          fail("write while store_busy");
        if (fs_write_address[6:0] == 7'd0) begin
          if (!half_free)
            fail("first word of a half written while half_free is low");
          if (cycle - last_half_done < 2)
            fail("first word of a half written too soon after half_done");
        end
        if (write_index >= writes.size())
          fail("more writes than expected");
        else if ({fs_write_address, fs_write_data} !== writes[write_index])
          fail($sformatf("write %0d: %02h %016h, expected %02h %016h", write_index,
                         fs_write_address, fs_write_data, writes[write_index][71:64],
                         writes[write_index][63:0]));
        write_index++;
      end

      // Half records
      if (half_done) begin
        last_half_done = cycle;
        if (half_index >= halves.size()) begin
          fail("more half records than expected");
        end else begin
          half_end_writes += int'(halves[half_index][10:3]);
          if ({half_max_exponent, half_flagged, half_beats, half_first, half_last, half_ring}
              !== halves[half_index])
            fail($sformatf("half %0d: %02h %b %02h %b %b %b, expected %05h", half_index,
                           half_max_exponent, half_flagged, half_beats, half_first, half_last,
                           half_ring, halves[half_index]));
          if (write_index != half_end_writes)
            fail($sformatf("half %0d reported after %0d writes, expected %0d", half_index,
                           write_index, half_end_writes));
          half_index++;
        end
      end

      if (err_desc_last)
        desc_last_count++;
      if (err_nonfinite)
        nonfinite_count++;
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
    limit = 200000;
    while ((write_index < writes.size() || half_index < halves.size()
            || desc_index < descriptors.size()) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (20) @(posedge clk);
    if (limit == 0)
      fail($sformatf("time-out: %0d of %0d writes, %0d of %0d halves, %0d of %0d descriptors",
                     write_index, writes.size(), half_index, halves.size(),
                     desc_index, descriptors.size()));
    if (beat_index != stream.size())
      fail($sformatf("%0d of %0d input beats taken", beat_index, stream.size()));
    if (desc_last_count != expected_desc_last)
      fail($sformatf("%0d DESC_LAST pulses, expected %0d", desc_last_count, expected_desc_last));
    if (nonfinite_count != expected_nonfinite)
      fail($sformatf("%0d NONFINITE pulses, expected %0d", nonfinite_count, expected_nonfinite));
    $display("RUN frame_unit stalls %0d: %0d beats, %0d descriptors, %0d writes, %0d halves, errors %0d",
             with_stalls, beat_index, desc_index, write_index, half_index, errors);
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
    $display("THROUGHPUT frame_unit %0d sample beats in %0d cycles from first sample to last write",
             sample_beats, last_write_cycle - first_sample_cycle + 1);

    if (errors != 0)
      $fatal(1, "FAIL frame_unit (%0d errors)", errors);
    $display("PASS frame_unit");
    $finish;
  end

endmodule
