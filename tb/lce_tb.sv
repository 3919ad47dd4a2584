// ============================================================================
// lce_tb.sv  Self-checking top-level testbench of Cagayan-LCE
// ============================================================================

`timescale 1ns / 1ps

module lce_tb;

  // ==========================================================================
  // Sizes, addresses and limits
  // ==========================================================================

  localparam int          INPUT_DEPTH      = 4096;
  localparam int          X2_DEPTH         = 4096;
  localparam int          OUTPUT_DEPTH     = 4096;
  localparam int          WRITE_DEPTH      = 64;
  localparam int          META_DEPTH       = 128;
  localparam int          SEGMENT_DEPTH    = 16;
  localparam int          FRAME_BEATS      = 128;
  localparam int          HIDDEN_COUNT     = 20;

  localparam int          STATED_LANES     = 2;
  localparam longint      STATED_FRAME     = 2264;
  localparam longint      STATED_SWITCH    = 3396;
  localparam int          HOLD_BEATS       = 12;
  localparam int          HOLD_CYCLES      = 3000;

  localparam realtime     CFG_PERIOD       = 4.0;
  localparam realtime     CFG_PHASE        = 1.37;
  localparam realtime     RESET_NS         = 18.0;
  localparam int          ACK_LIMIT        = 4000;

  localparam logic [15:0] ADDRESS_ID       = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS   = 16'h0004;
  localparam logic [15:0] ADDRESS_ERROR    = 16'h0008;
  localparam logic [15:0] ADDRESS_CHANNELS = 16'h000C;
  localparam logic [15:0] ADDRESS_FRAMES   = 16'h0010;
  localparam logic [15:0] ADDRESS_HIDDEN   = 16'h0100;

  localparam logic [31:0] ID_BASE          = 32'h4C43_4500;
  localparam logic [31:0] ERROR_ADDRESS    = 32'h0000_0040;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic         cfg_clk    = 1'b0;
  logic         cfg_rst_n  = 1'b0;

  logic [127:0] in_tdata   = '0;
  logic         in_tvalid  = 1'b0;
  logic         in_tuser   = 1'b0;
  logic         in_tlast   = 1'b0;
  logic         in_tready;

  logic [63:0]  x2_tdata   = '0;
  logic         x2_tvalid  = 1'b0;
  logic         x2_tlast   = 1'b0;
  logic         x2_tready;

  logic [63:0]  out_tdata;
  logic         out_tvalid;
  logic         out_tlast;
  logic         out_tready = 1'b0;

  logic         cfg_req    = 1'b0;
  logic         cfg_write  = 1'b0;
  logic [15:0]  cfg_addr   = '0;
  logic [31:0]  cfg_wdata  = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [8:0]   scan_in    = '0;
  logic [8:0]   scan_out;

  lce dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .in_tdata   (in_tdata),
    .in_tvalid  (in_tvalid),
    .in_tuser   (in_tuser),
    .in_tlast   (in_tlast),
    .in_tready  (in_tready),
    .x2_tdata   (x2_tdata),
    .x2_tvalid  (x2_tvalid),
    .x2_tlast   (x2_tlast),
    .x2_tready  (x2_tready),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tlast  (out_tlast),
    .out_tready (out_tready),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name   = "";
  string       case_name   = "";
  int          seed        = 1;
  real         period_ns   = 1.0;
  bit          failed      = 1'b0;
  longint      cycle       = 0;
  logic [31:0] lanes       = '0;

  // Case contents
  logic [129:0] input_beats  [INPUT_DEPTH];
  logic [64:0]  x2_beats     [X2_DEPTH];
  logic [64:0]  output_beats [OUTPUT_DEPTH];
  logic [47:0]  writes       [WRITE_DEPTH];
  logic [31:0]  meta         [META_DEPTH];

  int input_count   = 0;
  int x2_count      = 0;
  int output_count  = 0;
  int write_count   = 0;
  int spare_count   = 0;
  int segment_count = 0;

  int          segment_input_end    [SEGMENT_DEPTH] = '{default: 0};
  int          segment_x2_end       [SEGMENT_DEPTH] = '{default: 0};
  int          segment_output_end   [SEGMENT_DEPTH] = '{default: 0};
  logic [31:0] segment_error        [SEGMENT_DEPTH] = '{default: '0};
  logic [31:0] segment_channels     [SEGMENT_DEPTH] = '{default: '0};
  logic [31:0] segment_frames       [SEGMENT_DEPTH] = '{default: '0};

  // Streams
  bit          streams_on           = 1'b0;
  bit          ready_on             = 1'b0;
  int          input_position       = 0;
  int          input_limit          = 0;
  int          x2_position          = 0;
  int          x2_limit             = 0;
  int          output_position      = 0;
  int unsigned input_gap_percent    = 0;
  int unsigned x2_gap_percent       = 0;
  int unsigned output_stall_percent = 0;
  int unsigned burst_per_mille      = 0;
  int unsigned burst_longest        = 1;
  int unsigned output_burst         = 0;
  int          hold_position        = -1;
  int unsigned input_random         = 32'h1234_5679;
  int unsigned x2_random            = 32'h2345_678B;
  int unsigned output_random        = 32'h3456_789D;
  bit          output_pending       = 1'b0;
  logic [64:0] output_pending_beat  = '0;
  bit          reset_checks         = 1'b0;

  // Frame timing
  int          channel_beat         = 0;
  int          channel_frame        = 0;
  int          channel_index        = 0;
  longint      last_completion      = 0;
  longint      frame_cycles         = 0;
  longint      switch_cycles        = 0;

  // Register port
  bit          cfg_watch            = 1'b0;
  realtime     cfg_edge_time        = -1.0;
  bit          cfg_reset_seen       = 1'b0;
  logic        req_sampled          = 1'b0;
  logic        ack_sampled          = 1'b0;
  int          core_reset_edges     = 0;

  // Access run beside the main sequence
  bit          side_busy            = 1'b0;
  bit          side_done            = 1'b0;
  logic [31:0] side_data            = '0;
  realtime     side_end             = 0.0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL test=%s: %s (at %0.3f ns)", test_name, message, $realtime);
    end
    $finish;
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic cfg_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  function automatic logic [15:0] hidden_address(input int index);
    return ADDRESS_HIDDEN + 16'(4 * index);
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic load_case(input string name);
    string folder;
    int    word;
    case_name = name;
    folder    = {"tests/cases/", name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "input.hex"}, input_beats);
    $readmemh({folder, "x2.hex"}, x2_beats);
    $readmemh({folder, "output.hex"}, output_beats);
    $readmemh({folder, "registers.hex"}, writes);

    input_count   = int'(meta[0]);
    x2_count      = int'(meta[1]);
    output_count  = int'(meta[2]);
    write_count   = int'(meta[3]);
    spare_count   = int'(meta[4]);
    segment_count = int'(meta[5]);
    if (input_count < 3 || input_count > INPUT_DEPTH || x2_count < 1 || x2_count > X2_DEPTH
        || output_count != x2_count || write_count + spare_count > WRITE_DEPTH
        || segment_count < 1 || segment_count > SEGMENT_DEPTH)
      fail($sformatf("case %s: counts in meta.hex out of range", name));

    word = 6;
    for (int segment = 0; segment < segment_count; segment++) begin
      segment_input_end[segment]  = int'(meta[word]);
      segment_x2_end[segment]     = int'(meta[word + 1]);
      segment_output_end[segment] = int'(meta[word + 2]);
      segment_error[segment]      = meta[word + 3];
      segment_channels[segment]   = meta[word + 4];
      segment_frames[segment]     = meta[word + 5];
      word += 6;
    end

    // Consistency of what was read
    if (segment_input_end[segment_count - 1] != input_count
        || segment_output_end[segment_count - 1] != output_count
        || input_beats[input_count - 1][129:128] != 2'b01
        || output_beats[output_count - 1][64] != 1'b1)
      fail($sformatf("case %s: files do not match meta.hex", name));
    $display("case %s: %0d input beats, %0d output beats, %0d segments",
             name, input_count, output_count, segment_count);
  endtask

  // ==========================================================================
  // Stream drivers and output checker
  // ==========================================================================

  always @(posedge clk) begin : input_driver
    if (in_tvalid && in_tready)
      input_position = input_position + 1;
    if (!streams_on) begin
      in_tvalid <= 1'b0;
    end else if (!in_tvalid || in_tready) begin
      input_random = next_random(input_random);
      if (input_position < input_limit && input_random % 100 >= input_gap_percent) begin
        in_tvalid                     <= 1'b1;
        {in_tuser, in_tlast, in_tdata} <= input_beats[input_position];
      end else begin
        in_tvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin : x2_driver
    if (x2_tvalid && x2_tready)
      x2_position = x2_position + 1;
    if (!streams_on) begin
      x2_tvalid <= 1'b0;
    end else if (!x2_tvalid || x2_tready) begin
      x2_random = next_random(x2_random);
      if (x2_position < x2_limit && x2_random % 100 >= x2_gap_percent) begin
        x2_tvalid            <= 1'b1;
        {x2_tlast, x2_tdata} <= x2_beats[x2_position];
      end else begin
        x2_tvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin : output_checker
    cycle = cycle + 1;

    // No transfer while the core is in reset
    if (reset_checks && !rst_n
        && ((in_tvalid && in_tready) || (x2_tvalid && x2_tready) || (out_tvalid && out_tready)))
      fail("a stream handshake completed while rst_n was low");

    // An offered beat stays until taken
    if (rst_n && output_pending
        && (!out_tvalid || {out_tlast, out_tdata} != output_pending_beat))
      fail($sformatf("output beat %0d withdrawn or changed before out_tready", output_position));

    if (out_tvalid && out_tready && rst_n)
      check_output();
    output_pending      = out_tvalid && !out_tready && rst_n;
    output_pending_beat = {out_tlast, out_tdata};

    // Back-pressure
    output_random = next_random(output_random);
    if (!ready_on) begin
      out_tready <= 1'b0;
    end else if (output_position == hold_position) begin
      hold_position = -1;
      output_burst  = HOLD_CYCLES - 1;
      out_tready   <= 1'b0;
    end else if (output_burst > 0) begin
      output_burst = output_burst - 1;
      out_tready <= 1'b0;
    end else if (output_random % 1000 < burst_per_mille) begin
      output_burst = (output_random >> 10) % burst_longest;
      out_tready <= 1'b0;
    end else begin
      out_tready <= ((output_random >> 20) % 100) >= output_stall_percent;
    end
  end

  task automatic check_output();
    logic [64:0] expected;
    bit          completion;
    if (output_position >= output_count)
      fail($sformatf("case %s: output beat %0d beyond the %0d expected", case_name,
                     output_position, output_count));
    expected = output_beats[output_position];
    if ({out_tlast, out_tdata} !== expected)
      fail({$sformatf("case %s: output beat %0d (channel %0d beat %0d): ", case_name,
                      output_position, channel_index, channel_beat),
            $sformatf("expected tlast %0d data %016h, got tlast %0d data %016h", expected[64],
                      expected[63:0], out_tlast, out_tdata)});

    // Frame completions
    completion = (channel_beat % FRAME_BEATS == FRAME_BEATS - 1) || out_tlast;
    if (completion) begin
      if (channel_frame > 0) begin
        if (cycle - last_completion > frame_cycles)
          frame_cycles = cycle - last_completion;
      end else if (channel_index > 0) begin
        if (cycle - last_completion > switch_cycles)
          switch_cycles = cycle - last_completion;
      end
      last_completion = cycle;
      channel_frame   = channel_frame + 1;
    end
    channel_beat    = channel_beat + 1;
    output_position = output_position + 1;
    if (out_tlast) begin
      channel_index = channel_index + 1;
      channel_beat  = 0;
      channel_frame = 0;
    end
  endtask

  // Call on a falling clk edge only, so that no driver sees half an update.
  task automatic restart_streams();
    streams_on      = 1'b0;
    input_position  = 0;
    x2_position     = 0;
    output_position = 0;
    output_pending  = 1'b0;
    channel_beat    = 0;
    channel_frame   = 0;
    channel_index   = 0;
  endtask

  task automatic start_segment(input int segment);
    @(negedge clk);
    input_limit = segment_input_end[segment];
    x2_limit    = segment_x2_end[segment];
    streams_on  = 1'b1;
  endtask

  task automatic wait_outputs(input int count);
    wait (output_position >= count);
  endtask

  // ==========================================================================
  // Register port host and monitors
  // ==========================================================================

  // Returns with done clear when cfg_rst_n abandons the access.
  task automatic cfg_access(input logic write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] read_data,
                            output bit done);
    int waited;
    read_data = '0;
    done      = 1'b0;
    @(posedge cfg_clk);
    cfg_write <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    cfg_req   <= 1'b1;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        cfg_req <= 1'b0;
        return;
      end
      waited++;
      if (waited > ACK_LIMIT)
        fail($sformatf("no cfg_ack within %0d cfg_clk cycles for address 0x%04h", ACK_LIMIT,
                       address));
    end while (!cfg_ack);
    read_data = cfg_rdata;
    cfg_req <= 1'b0;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (cfg_ack && cfg_rdata !== read_data)
        fail($sformatf("cfg_rdata changed while cfg_ack was high, address 0x%04h", address));
      waited++;
      if (waited > ACK_LIMIT)
        fail($sformatf("cfg_ack stayed high after cfg_req fell, address 0x%04h", address));
    end while (cfg_ack);
    done = 1'b1;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    cfg_access(1'b1, address, data, unused, done);
    if (!done)
      fail($sformatf("write to 0x%04h abandoned", address));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit done;
    cfg_access(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("read of 0x%04h abandoned", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%08h from 0x%04h, expected 0x%08h", what, data, address,
                     expected));
  endtask

  task automatic program_weights();
    for (int index = 0; index < write_count; index++)
      write_register(writes[index][47:32], writes[index][31:0]);
  endtask

  task automatic verify_weights(input string what);
    for (int index = 0; index < write_count; index++)
      expect_register(writes[index][47:32], writes[index][31:0], what);
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    read_register(ADDRESS_ID, id);
    lanes = id - ID_BASE;
    if (id[31:8] != ID_BASE[31:8] || lanes < 2 || lanes > 4)
      fail($sformatf("ID reads 0x%08h", id));
  endtask

  // Bus outputs change on cfg_clk edges only, except that cfg_rst_n clears
  // cfg_ack at once.
  always @(cfg_ack or cfg_rdata) begin : cfg_output_timing
    if (cfg_watch && $realtime != cfg_edge_time && !(cfg_ack == 1'b0 && !cfg_rst_n))
      fail($sformatf("cfg_ack or cfg_rdata changed between cfg_clk edges (ack %0d, rdata %08h)",
                     cfg_ack, cfg_rdata));
  end

  always @(negedge cfg_rst_n) begin : cfg_reset_note
    cfg_reset_seen = 1'b1;
  end

  // Four-phase order, seen from the pins
  always @(posedge cfg_clk) begin : cfg_monitor
    cfg_edge_time = $realtime;
    if (!rst_n)
      core_reset_edges = core_reset_edges + 1;
    else
      core_reset_edges = 0;
    if (cfg_watch && cfg_rst_n && !cfg_reset_seen) begin
      if (ack_sampled && !cfg_ack && req_sampled)
        fail("cfg_ack fell while cfg_req was still high");
      if (!ack_sampled && cfg_ack && !req_sampled)
        fail("cfg_ack rose without cfg_req");
    end
    cfg_reset_seen = !cfg_rst_n;
    req_sampled    = cfg_req;
    ack_sampled    = cfg_ack;
  end

  // An acknowledge in flight may still finish in the two cfg_clk cycles of
  // the core reset synchronizer, never later.
  always @(posedge cfg_ack) begin : ack_in_core_reset
    if (cfg_watch && !rst_n && core_reset_edges >= 3)
      fail($sformatf("cfg_ack rose %0d cfg_clk edges into a core reset", core_reset_edges));
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on_reset();
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #(RESET_NS);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    @(posedge cfg_clk);
    #(0.6 * CFG_PERIOD);
    cfg_rst_n = 1'b1;
    cfg_cycles(2);
    @(negedge clk);
    ready_on     = 1'b1;
    reset_checks = 1'b1;
    cfg_watch    = 1'b1;
  endtask

  // Asserts rst_n at the given fraction of a clk period in a cycle in which
  // the chosen handshake output is high, and checks that all three drop
  // before the next edge. Streams stay offered while the reset is held.
  task automatic core_reset_at(input real phase, input int signal, output logic [2:0] high);
    logic [2:0] outputs;
    int         waited = 0;
    do begin
      @(posedge clk);
      #(0.05 * period_ns);
      outputs = {in_tready, x2_tready, out_tvalid};
      waited++;
      if (waited > 100000)
        fail($sformatf("no cycle with handshake output %0d high for the reset", signal));
    end while (!outputs[signal]);
    #((phase - 0.05) * period_ns);
    high  = {in_tready, x2_tready, out_tvalid};
    rst_n = 1'b0;
    #(0.02 * period_ns);
    if (in_tready || x2_tready || out_tvalid)
      fail($sformatf("in_tready, x2_tready, out_tvalid %b just after rst_n fell at %0.2f",
                     {in_tready, x2_tready, out_tvalid}, phase));
    $display("rst_n asserted at %0.2f of a clk period with in_tready, x2_tready, out_tvalid %b",
             phase, high);
  endtask

  // Holds the core reset, rewinds the host streams and releases it. Gate
  // beat 0 is offered through the release, and the input waits for the
  // weights to be programmed again.
  task automatic core_reset_finish(input int segment);
    #(RESET_NS / 2.0);
    @(negedge clk);
    restart_streams();
    @(negedge clk);
    input_limit = 0;
    x2_limit    = segment_x2_end[segment];
    streams_on  = 1'b1;
    #(RESET_NS / 2.0);
    @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Segments
  // ==========================================================================

  task automatic check_segment(input int segment);
    string after;
    after = $sformatf("after segment %0d", segment);
    expect_register(ADDRESS_ERROR, segment_error[segment], {"ERROR ", after});
    write_register(ADDRESS_ERROR, segment_error[segment]);
    expect_register(ADDRESS_ERROR, 32'h0, {"ERROR cleared ", after});
    expect_register(ADDRESS_CHANNELS, segment_channels[segment], {"CHANNELS ", after});
    expect_register(ADDRESS_FRAMES, segment_frames[segment], {"FRAMES ", after});
    expect_register(ADDRESS_STATUS, 32'h0, {"STATUS ", after});
  endtask

  task automatic run_segments(input int first);
    for (int segment = first; segment < segment_count; segment++) begin
      start_segment(segment);
      wait_outputs(segment_output_end[segment]);
      check_segment(segment);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained traffic, no stream stalled: throughput figures and power
  task automatic test_workload();
    longint frame_limit;
    longint switch_limit;
    load_case("workload");
    power_on_reset();
    read_lanes();
    program_weights();
    run_segments(0);

    frame_limit  = 4096 / lanes + 224;
    switch_limit = 6144 / lanes + 336;
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE channel_switch_cycles %0d", switch_cycles);
    if (frame_cycles == 0 || switch_cycles == 0)
      fail("no frame interval or channel switch was measured");
    if (frame_cycles > frame_limit)
      fail($sformatf("frame_cycles %0d exceeds %0d", frame_cycles, frame_limit));
    if (switch_cycles > switch_limit)
      fail($sformatf("channel_switch_cycles %0d exceeds %0d", switch_cycles, switch_limit));

    // Exact figures, on which the neighbours' schedules rest
    if (lanes != STATED_LANES)
      fail($sformatf("no exact frame and switch times are stated at LANES = %0d", lanes));
    if (frame_cycles != STATED_FRAME)
      fail($sformatf("frame_cycles %0d differs from the stated %0d", frame_cycles, STATED_FRAME));
    if (switch_cycles != STATED_SWITCH)
      fail($sformatf("channel_switch_cycles %0d differs from the stated %0d", switch_cycles,
                     STATED_SWITCH));
  endtask

  // Random gaps on both inputs and back-pressure on the output
  task automatic test_stalls();
    int unsigned draw = next_random(32'h9E37_79B9 ^ seed);
    input_random  = next_random(draw ^ 32'h0000_0101);
    x2_random     = next_random(draw ^ 32'h0000_0202);
    output_random = next_random(draw ^ 32'h0000_0303);
    input_gap_percent    = 10 + draw % 50;
    draw                 = next_random(draw);
    x2_gap_percent       = 10 + draw % 50;
    draw                 = next_random(draw);
    output_stall_percent = 20 + draw % 50;
    draw                 = next_random(draw);
    burst_per_mille      = 1 + draw % 4;
    burst_longest        = 200 + (draw >> 8) % 1400;
    $display("gaps: input %0d%%, x2 %0d%%, output stalls %0d%%, bursts %0d per mille up to %0d",
             input_gap_percent, x2_gap_percent, output_stall_percent, burst_per_mille,
             burst_longest);
    load_case("stalls");
    power_on_reset();
    program_weights();
    run_segments(0);
  endtask

  // rst_n alone in mid-traffic, three times, then a clean pass
  task automatic test_core_reset();
    logic [31:0] id;
    logic [2:0]  high;
    logic [2:0]  seen       = '0;
    realtime     reset_time = 0.0;
    load_case("core_reset");
    power_on_reset();
    read_register(ADDRESS_ID, id);
    program_weights();
    start_segment(0);

    // Reset with an ID read in flight, while samples are accepted
    wait (input_position >= 24);
    side_busy = 1'b1;
    fork
      begin
        read_register(ADDRESS_ID, side_data);
        side_end  = $realtime;
        side_busy = 1'b0;
      end
    join_none
    cfg_cycles(2);
    core_reset_at(0.1, 2, high);
    reset_time = $realtime;
    seen |= high;
    core_reset_finish(0);
    wait (!side_busy);
    if (side_end < reset_time)
      fail("the ID read finished before the core reset");
    if (side_data !== id)
      fail($sformatf("ID read across a core reset returned 0x%08h", side_data));
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR after a core reset");
    expect_register(ADDRESS_CHANNELS, 32'h0, "CHANNELS after a core reset");
    expect_register(ADDRESS_FRAMES, 32'h0, "FRAMES after a core reset");
    restart_after_core_reset();

    // Reset while output beats are offered, then an access at once
    wait (output_position >= 40);
    core_reset_at(0.5, 0, high);
    seen |= high;
    core_reset_finish(0);
    expect_register(hidden_address(7), 32'h0, "HIDDEN_W[7] in the first cycle after a core reset");
    restart_after_core_reset();

    // Reset late in the clk period, during the second channel
    wait (output_position >= 300);
    core_reset_at(0.9, 1, high);
    seen |= high;
    core_reset_finish(0);
    expect_register(hidden_address(19), 32'h0,
                    "HIDDEN_W[19] in the first cycle after a core reset");
    restart_after_core_reset();

    wait_outputs(output_count);
    check_segment(0);
    if (seen != 3'b111)
      fail($sformatf("in_tready, x2_tready, out_tvalid were not each high at a reset (%b)", seen));
  endtask

  // Reprograms the weights after a core reset and restarts from D0 D1 S0.
  task automatic restart_after_core_reset();
    for (int index = 0; index < HIDDEN_COUNT; index++)
      expect_register(hidden_address(index), 32'h0, "HIDDEN_W reset value");
    program_weights();
    verify_weights("HIDDEN_W programmed after a core reset");
    @(negedge clk);
    input_limit = segment_input_end[0];
  endtask

  // cfg_rst_n alone in mid-traffic, one of them during a held write
  task automatic test_cfg_reset();
    logic [31:0] status;
    logic [15:0] address;
    logic [31:0] original;
    load_case("cfg_reset");
    power_on_reset();
    read_lanes();
    program_weights();
    start_segment(0);

    // Held write, then cfg_rst_n while it waits
    address  = writes[write_count][47:32];
    original = '0;
    for (int index = 0; index < write_count; index++)
      if (writes[index][47:32] == address)
        original = writes[index][31:0];
    wait (input_position >= 4);
    read_register(ADDRESS_STATUS, status);
    if (!status[0])
      fail($sformatf("STATUS 0x%08h: generator not busy after pair 1", status));
    fork
      begin
        cfg_access(1'b1, address, writes[write_count][31:0], side_data, side_done);
        if (side_done)
          fail("the write held during generation was acknowledged");
      end
    join_none
    cfg_cycles(40);
    if (cfg_ack)
      fail("a HIDDEN_W write was acknowledged while the generator was busy");
    cfg_reset_at(0.5);
    expect_register(address, original, "HIDDEN_W after cfg_rst_n dropped its held write");
    verify_weights("HIDDEN_W after cfg_rst_n");

    // cfg_rst_n while cfg_ack is high
    acknowledged_read_reset(0.1);
    expect_register(ADDRESS_ID, ID_BASE + lanes, "ID in the first cycle after cfg_rst_n");
    acknowledged_read_reset(0.9);
    write_register(address, original);
    verify_weights("HIDDEN_W after a write in the first cycle after cfg_rst_n");

    wait_outputs(output_count);
    check_segment(0);
    verify_weights("HIDDEN_W at the end");
  endtask

  task automatic cfg_reset_at(input real phase);
    @(posedge cfg_clk);
    #(phase * CFG_PERIOD);
    cfg_rst_n = 1'b0;
    #(0.02 * CFG_PERIOD);
    if (cfg_ack)
      fail($sformatf("cfg_ack high after cfg_rst_n fell at %0.2f of a cfg_clk period", phase));
    cfg_cycles(5);
    #(0.3 * CFG_PERIOD);
    cfg_rst_n = 1'b1;
    $display("cfg_rst_n pulse at %0.2f of a cfg_clk period", phase);
  endtask

  // Reads ID and asserts cfg_rst_n in the cycle after cfg_ack is seen.
  task automatic acknowledged_read_reset(input real phase);
    int waited = 0;
    @(posedge cfg_clk);
    cfg_write <= 1'b0;
    cfg_addr  <= ADDRESS_ID;
    cfg_req   <= 1'b1;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT)
        fail("no cfg_ack for an ID read");
    end while (!cfg_ack);
    if (cfg_rdata !== ID_BASE + lanes)
      fail($sformatf("ID read returned 0x%08h", cfg_rdata));
    cfg_req <= 1'b0;
    #(phase * CFG_PERIOD);
    if (!cfg_ack)
      fail("cfg_ack fell before cfg_req was seen low");
    cfg_rst_n = 1'b0;
    #(0.02 * CFG_PERIOD);
    if (cfg_ack)
      fail($sformatf("cfg_ack high after cfg_rst_n fell at %0.2f of a cfg_clk period", phase));
    cfg_cycles(5);
    #(0.3 * CFG_PERIOD);
    cfg_rst_n = 1'b1;
    $display("cfg_rst_n at %0.2f of a cfg_clk period while cfg_ack was high", phase);
  endtask

  // rst_n swept across the acknowledge of a read and of a write
  task automatic test_ack_reset();
    logic [31:0] value;
    realtime     start;
    realtime     latency;
    realtime     offset;
    int          accesses = 0;
    int          repeated = 0;
    bit          after;
    power_on_reset();
    read_lanes();

    // Nominal request-to-acknowledge time
    start = $realtime;
    read_register(ADDRESS_ID, value);
    latency = $realtime - start;
    $display("register read takes %0.1f ns", latency);

    for (int write = 0; write < 2; write++) begin
      offset = 0.0;
      while (offset <= latency + 16.0) begin
        sweep_access(write != 0, offset, accesses, after);
        if (after)
          repeated++;
        offset   += 0.4;
        accesses += 1;
      end
    end
    $display("%0d accesses swept across a core reset, %0d completed after it", accesses,
             repeated);
  endtask

  // One access with rst_n pulsed low at offset ns after cfg_req rises.
  // Tells whether cfg_ack was seen after the reset began.
  task automatic sweep_access(input bit write, input realtime offset, input int number,
                              output bit after);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] data;
    realtime     reset_start;
    realtime     acknowledged;
    bit          pulse_done = 1'b0;
    int          waited     = 0;
    address = write ? hidden_address(number % HIDDEN_COUNT) : ADDRESS_ID;
    value   = 32'hA500_0000 | 32'(number);

    @(posedge cfg_clk);
    cfg_write <= write;
    cfg_addr  <= address;
    cfg_wdata <= value;
    cfg_req   <= 1'b1;
    reset_start = $realtime + offset;
    fork
      begin
        #(offset);
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
        pulse_done = 1'b1;
      end
    join_none

    do begin
      @(posedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT)
        fail($sformatf("no cfg_ack for a %s swept %0.1f ns", write ? "write" : "read", offset));
    end while (!cfg_ack);
    acknowledged = $realtime;
    if (!write && cfg_rdata !== ID_BASE + lanes)
      fail($sformatf("read of ID returned 0x%08h with rst_n at %0.1f ns after cfg_req", cfg_rdata,
                     offset));
    cfg_req <= 1'b0;
    do @(posedge cfg_clk); while (cfg_ack);
    wait (pulse_done);
    after = acknowledged > reset_start;

    if (write) begin
      read_register(address, data);
      if (data !== value && data !== 32'h0)
        fail($sformatf("HIDDEN_W write with rst_n at %0.1f ns left 0x%08h, expected 0x%08h or 0",
                       offset, data, value));
    end
  endtask

  // Boundaries, tap-count and stream errors, one segment each
  task automatic test_edges();
    logic [31:0] status;
    load_case("edges");
    power_on_reset();
    program_weights();

    // Frame 1 of channel 0 is transformed while out_tready is held low with
    // the last HOLD_BEATS beats of frame 0 unsent. Four of them are still
    // unconverted in the output unit when the drain command of frame 1 arrives.
    hold_position = FRAME_BEATS - HOLD_BEATS;

    // Beat 1 of pair 1 waits while filter 0 is generated
    start_segment(0);
    wait (input_position >= 2);
    clk_cycles(64);
    read_register(ADDRESS_STATUS, status);
    if (input_position != 3)
      fail($sformatf("%0d input beats taken while filter 0 was generated, expected 3",
                     input_position));
    if (!status[0])
      fail($sformatf("STATUS 0x%08h: generator not busy with pair 1 waiting", status));
    wait_outputs(segment_output_end[0]);
    check_segment(0);

    run_segments(1);
  endtask

  // Every register, unmapped addresses, and a write held by the generator
  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] seen = '0;
    logic [15:0] address;
    logic [15:0] unmapped [6] = '{16'h0014, 16'h00FC, 16'h0150, 16'h0200, 16'h8100, 16'hFFFC};
    logic [15:0] read_only [4] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_CHANNELS, ADDRESS_FRAMES};
    logic [31:0] previous;
    realtime     start;
    realtime     nominal;
    realtime     held;
    load_case("registers");
    power_on_reset();

    // Reset values
    read_lanes();
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after reset");
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR after reset");
    expect_register(ADDRESS_CHANNELS, 32'h0, "CHANNELS after reset");
    expect_register(ADDRESS_FRAMES, 32'h0, "FRAMES after reset");
    for (int index = 0; index < HIDDEN_COUNT; index++)
      expect_register(hidden_address(index), 32'h0, "HIDDEN_W after reset");

    start = $realtime;
    program_weights();
    nominal = ($realtime - start) / write_count;
    verify_weights("HIDDEN_W read back");

    // Read-only registers ignore writes
    for (int index = 0; index < 4; index++) begin
      read_register(read_only[index], previous);
      write_register(read_only[index], ~previous);
      expect_register(read_only[index], previous, "read-only register after a write");
    end
    expect_register(ADDRESS_ERROR, 32'h0, "ERROR after writes to read-only registers");

    // Unmapped addresses
    foreach (unmapped[index]) begin
      expect_register(unmapped[index], 32'h0, "unmapped address");
      expect_register(ADDRESS_ERROR, ERROR_ADDRESS, "ERROR after an unmapped read");
      write_register(ADDRESS_ERROR, ERROR_ADDRESS);
      expect_register(ADDRESS_ERROR, 32'h0, "ERROR cleared");
      write_register(unmapped[index], 32'hFFFF_FFFF);
      expect_register(ADDRESS_ERROR, ERROR_ADDRESS, "ERROR after an unmapped write");
      write_register(ADDRESS_ERROR, ERROR_ADDRESS);
    end
    verify_weights("HIDDEN_W after unmapped writes");

    // A write during filter 0 waits, then applies to the waiting pair 1
    start_segment(0);
    wait (input_position >= 2);
    read_register(ADDRESS_STATUS, status);
    seen |= status;
    if (!status[0])
      fail($sformatf("STATUS 0x%08h: generator not busy after pair 0", status));
    address = writes[write_count][47:32];
    start   = $realtime;
    write_register(address, writes[write_count][31:0]);
    held = $realtime - start;
    $display("HIDDEN_W write held %0.0f ns during generation, %0.0f ns when idle", held, nominal);
    if (held < 10.0 * nominal)
      fail("a HIDDEN_W write was not held while filter 0 was generated");
    expect_register(address, writes[write_count][31:0], "HIDDEN_W after the held write");

    // Status flags seen in traffic
    while (output_position < output_count) begin
      read_register(ADDRESS_STATUS, status);
      seen |= status;
    end
    if (seen != 32'hF)
      fail($sformatf("STATUS bits seen in traffic 0x%08h, expected 3:0 and no others", seen));

    // Sticky flags clear per bit
    expect_register(ADDRESS_ERROR, segment_error[0], "ERROR after the channels");
    expect_register(16'h0018, 32'h0, "unmapped address");
    expect_register(ADDRESS_ERROR, segment_error[0] | ERROR_ADDRESS, "ERROR with two flags");
    write_register(ADDRESS_ERROR, ERROR_ADDRESS);
    expect_register(ADDRESS_ERROR, segment_error[0], "ERROR after clearing bit 6");
    write_register(ADDRESS_ERROR, 32'h0);
    expect_register(ADDRESS_ERROR, segment_error[0], "ERROR after writing zero");
    check_segment(0);

    for (int index = 0; index < write_count; index++)
      expect_register(writes[index][47:32],
                      writes[index][47:32] == address ? writes[write_count][31:0]
                                                      : writes[index][31:0],
                      "HIDDEN_W at the end");
  endtask

  // Non-finite products, output overflow and flushed subnormals
  task automatic test_special();
    load_case("special");
    power_on_reset();
    program_weights();
    run_segments(0);
  endtask

  // Bit-exact results of the cases checked against floating point
  task automatic test_snr();
    load_case("snr");
    power_on_reset();
    program_weights();
    run_segments(0);
  endtask

  // Pass maxima held by the last result a lane writes, filters of small
  // taps, a filter whose only tap is -1 and a frame pass that writes only
  // 0 and -1. Each case programs its own weights, so each starts from a
  // reset.
  task automatic test_block_float();
    string names[5] = '{"peak_last", "peak_bins", "small_taps", "minus_one_taps",
                        "minus_one_pass"};
    foreach (names[index]) begin
      load_case(names[index]);
      restart_streams();
      power_on_reset();
      program_weights();
      run_segments(0);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    real watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(CFG_PHASE);
        forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none

    case (test_name)
      "workload":    watchdog_us = 80.0;
      "stalls":      watchdog_us = 150.0;
      "core_reset":  watchdog_us = 100.0;
      "cfg_reset":   watchdog_us = 80.0;
      "ack_reset":   watchdog_us = 60.0;
      "edges":       watchdog_us = 100.0;
      "registers":   watchdog_us = 80.0;
      "special":     watchdog_us = 80.0;
      "snr":         watchdog_us = 100.0;
      "block_float": watchdog_us = 150.0;
      default:       watchdog_us = 1.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0 * period_ns);
        fail($sformatf("watchdog after %0.0f us: %0d input, %0d x2 and %0d output beats taken",
                       watchdog_us * period_ns, input_position, x2_position, output_position));
      end
    join_none

    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":    test_workload();
      "stalls":      test_stalls();
      "core_reset":  test_core_reset();
      "cfg_reset":   test_cfg_reset();
      "ack_reset":   test_ack_reset();
      "edges":       test_edges();
      "registers":   test_registers();
      "special":     test_special();
      "snr":         test_snr();
      "block_float": test_block_float();
      default:       fail($sformatf("unknown test '%s'", test_name));
    endcase

    clk_cycles(4);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
