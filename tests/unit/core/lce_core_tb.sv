// ============================================================================
// lce_core_tb.sv  Smoke test of the lce top against the model
// ============================================================================

`timescale 1ns/1ps

module lce_core_tb;

  import lce_pkg::*;

  localparam int MAX_BEATS = 4096;
  localparam int WATCHDOG  = 400000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic [IN_W-1:0]        in_tdata;
  logic                   in_tvalid;
  logic                   in_tuser;
  logic                   in_tlast;
  logic                   in_tready;
  logic [X2_W-1:0]        x2_tdata;
  logic                   x2_tvalid;
  logic                   x2_tlast;
  logic                   x2_tready;
  logic [OUT_W-1:0]       out_tdata;
  logic                   out_tvalid;
  logic                   out_tlast;
  logic                   out_tready;
  logic                   cfg_req;
  logic                   cfg_write;
  logic [CFG_ADDR_W-1:0]  cfg_addr;
  logic [CFG_DATA_W-1:0]  cfg_wdata;
  logic                   cfg_ack;
  logic [CFG_DATA_W-1:0]  cfg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [129:0] input_beats [MAX_BEATS];
  logic [64:0]  gate_beats  [MAX_BEATS];
  logic [64:0]  expected    [MAX_BEATS];
  logic [31:0]  registers   [20];
  logic [31:0]  sizes       [6];
  string        folder;
  bit           stalls;
  int           failures;

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/unit_core/vectors";
    stalls = $test$plusargs("stalls");
    $readmemh({folder, "/input.hex"}, input_beats);
    $readmemh({folder, "/x2.hex"}, gate_beats);
    $readmemh({folder, "/output.hex"}, expected);
    $readmemh({folder, "/registers.hex"}, registers);
    $readmemh({folder, "/sizes.hex"}, sizes);
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(posedge cfg_clk);
    cfg_write <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    cfg_req   <= 1'b1;
    do @(posedge cfg_clk); while (!cfg_ack);
    value = cfg_rdata;
    cfg_req <= 1'b0;
    do @(posedge cfg_clk); while (cfg_ack);
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  int  cycle;
  int  sent;
  int  gated;
  int  received;
  bit  streaming;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Input
  always @(posedge clk) begin
    if (!streaming) begin
      in_tvalid <= 1'b0;
    end else begin
      int next;
      next = sent;
      if (in_tvalid & in_tready)
        next = sent + 1;
      sent <= next;
      if (next < int'(sizes[0]) && (!stalls || $urandom_range(3) != 0)) begin
        in_tvalid <= 1'b1;
        {in_tuser, in_tlast, in_tdata} <= input_beats[next];
      end else begin
        in_tvalid <= 1'b0;
      end
    end
  end

  // Gate
  always @(posedge clk) begin
    if (!streaming) begin
      x2_tvalid <= 1'b0;
    end else begin
      int next;
      next = gated;
      if (x2_tvalid & x2_tready)
        next = gated + 1;
      gated <= next;
      if (next < int'(sizes[1]) && (!stalls || $urandom_range(3) != 0)) begin
        x2_tvalid <= 1'b1;
        {x2_tlast, x2_tdata} <= gate_beats[next];
      end else begin
        x2_tvalid <= 1'b0;
      end
    end
  end

  // Output, with the completion cycle of every frame
  int frame_end  [64];
  int frame_mark [64];
  int frames_seen;
  int channel_beat;
  int channel_index;

  always @(posedge clk) begin
    out_tready <= streaming && (!stalls || $urandom_range(7) != 0);
    if (out_tvalid & out_tready) begin
      if ({out_tlast, out_tdata} !== expected[received]) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("beat %0d: got %0d %016x, expected %0d %016x", received,
                   out_tlast, out_tdata, expected[received][64], expected[received][63:0]);
      end
      if (out_tlast || channel_beat % 128 == 127) begin
        frame_end[frames_seen]  = cycle;
        frame_mark[frames_seen] = channel_index;
        frames_seen             = frames_seen + 1;
      end
      channel_beat = out_tlast ? 0 : channel_beat + 1;
      if (out_tlast)
        channel_index = channel_index + 1;
      received <= received + 1;
    end
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    logic [31:0] value;
    int          frame_cycles;
    int          switch_cycles;

    failures      = 0;
    frames_seen   = 0;
    channel_beat  = 0;
    channel_index = 0;
    streaming     = 1'b0;
    sent          = 0;
    gated         = 0;
    received      = 0;
    cycle         = 0;
    cfg_req       = 1'b0;
    cfg_write     = 1'b0;
    cfg_addr      = '0;
    cfg_wdata     = '0;
    out_tready    = 1'b0;

    #20;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    access(1'b0, 16'h0000, 32'd0, value);
    $display("ID %08x", value);
    if (value != 32'h4C43_4500 + LANES) begin
      $display("ID mismatch");
      failures = failures + 1;
    end

    for (int index = 0; index < 20; index++)
      access(1'b1, 16'h0100 + 16'(4 * index), registers[index], value);
    for (int index = 0; index < 20; index++) begin
      access(1'b0, 16'h0100 + 16'(4 * index), 32'd0, value);
      if (value != registers[index]) begin
        $display("HIDDEN_W[%0d] reads %08x, wrote %08x", index, value, registers[index]);
        failures = failures + 1;
      end
    end

    @(posedge clk);
    streaming = 1'b1;

    fork
      begin
        wait (received == int'(sizes[2]));
      end
      begin
        repeat (WATCHDOG) @(posedge clk);
        $display("watchdog: %0d of %0d input beats, %0d of %0d gate beats, %0d of %0d output beats",
                 sent, sizes[0], gated, sizes[1], received, sizes[2]);
        failures = failures + 1;
      end
    join_any
    disable fork;

    repeat (50) @(posedge clk);

    // Completion intervals
    frame_cycles  = 0;
    switch_cycles = 0;
    for (int frame = 0; frame < frames_seen; frame++) begin
      int interval;
      interval = frame == 0 ? frame_end[0] : frame_end[frame] - frame_end[frame-1];
      $display("frame %0d of channel %0d done at cycle %0d, %0d after the one before",
               frame, frame_mark[frame], frame_end[frame], interval);
      if (frame > 0 && frame_mark[frame] == frame_mark[frame-1] && interval > frame_cycles)
        frame_cycles = interval;
      if (frame > 0 && frame_mark[frame] == 1 && frame_mark[frame-1] == 0)
        switch_cycles = interval;
    end
    $display("frame_cycles %0d (limit %0d)", frame_cycles, 4096 / LANES + 224);
    $display("channel_switch_cycles %0d (limit %0d)", switch_cycles, 6144 / LANES + 336);

    access(1'b0, 16'h0008, 32'd0, value);
    $display("ERROR %08x, expected %08x", value, sizes[3]);
    if (value != sizes[3])
      failures = failures + 1;
    access(1'b0, 16'h000C, 32'd0, value);
    $display("CHANNELS %0d, expected %0d", value, sizes[4]);
    if (value != sizes[4])
      failures = failures + 1;
    access(1'b0, 16'h0010, 32'd0, value);
    $display("FRAMES %0d, expected %0d", value, sizes[5]);
    if (value != sizes[5])
      failures = failures + 1;
    access(1'b0, 16'h0004, 32'd0, value);
    $display("STATUS %08x", value);

    $display("%0d of %0d output beats checked, %0d failures", received, sizes[2], failures);
    if (failures != 0)
      $fatal(1, "SMOKE FAIL");
    $display("SMOKE PASS");
    $finish;
  end

endmodule
