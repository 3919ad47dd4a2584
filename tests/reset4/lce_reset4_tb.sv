// ============================================================================
// lce_reset4_tb.sv  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module lce_reset4_tb;

  import lce_pkg::*;

  localparam int  RESET_CYCLES   = 20;
  localparam int  CHECKED_CYCLES = 500;
  localparam int  REPORTED       = 10;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk starts a quarter period late so that its edges never meet clk's
  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #1.25;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                   rst_n      = 1'b0;
  logic                   cfg_rst_n  = 1'b0;
  logic [IN_W-1:0]        in_tdata   = '0;
  logic                   in_tvalid  = 1'b0;
  logic                   in_tuser   = 1'b0;
  logic                   in_tlast   = 1'b0;
  logic                   in_tready;
  logic [X2_W-1:0]        x2_tdata   = '0;
  logic                   x2_tvalid  = 1'b0;
  logic                   x2_tlast   = 1'b0;
  logic                   x2_tready;
  logic [OUT_W-1:0]       out_tdata;
  logic                   out_tvalid;
  logic                   out_tlast;
  logic                   out_tready = 1'b0;
  logic                   cfg_req    = 1'b0;
  logic                   cfg_write  = 1'b0;
  logic [CFG_ADDR_W-1:0]  cfg_addr   = '0;
  logic [CFG_DATA_W-1:0]  cfg_wdata  = '0;
  logic                   cfg_ack;
  logic [CFG_DATA_W-1:0]  cfg_rdata;
  logic                   scan_en    = 1'b0;
  logic                   test_mode  = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in    = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  lce u_lce (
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
  // Monitor
  // ==========================================================================

  // Sampled at the falling edge, half a cycle after every update
  bit checking = 1'b0;
  int checked  = 0;
  int unknown  = 0;

  task automatic check_output(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= REPORTED)
        $display("RESET4 %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Traffic seen, to show the check ran under load
  int input_beats = 0;
  int gate_beats  = 0;
  int accesses    = 0;

  always @(posedge clk) begin
    if (checking) begin
      input_beats += in_tvalid & in_tready;
      gate_beats  += x2_tvalid & x2_tready;
    end
  end

  always @(posedge cfg_ack) begin
    if (checking)
      accesses++;
  end

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      check_output("in_tready", in_tready);
      check_output("x2_tready", x2_tready);
      check_output("out_tvalid", out_tvalid);
      check_output("out_tlast", out_tlast);
      check_output("cfg_ack", cfg_ack);
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int unsigned seed = 32'h1234_5678;

  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Descriptor pair of 16 taps, then sample beats, offered back to back
  task automatic send_channel(input int beats);
    for (int beat = -2; beat < beats; beat++) begin
      seed = next_random(seed);
      in_tvalid <= 1'b1;
      in_tuser  <= beat < 0;
      in_tlast  <= beat == beats - 1;
      if (beat == -1)
        in_tdata <= {96'd0, 6'd0, 10'd16, 16'h7000};
      else
        in_tdata <= {4{seed}};
      do
        @(posedge clk);
      while (!in_tready);
    end
    in_tvalid <= 1'b0;
  endtask

  task automatic send_gates(input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      x2_tvalid <= 1'b1;
      x2_tlast  <= beat == beats - 1;
      x2_tdata  <= {2{32'h3F80_3F80}};
      do
        @(posedge clk);
      while (!x2_tready);
    end
    x2_tvalid <= 1'b0;
  endtask

  // Four-phase access, abandoned after a bounded wait
  task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    cfg_write <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    cfg_req   <= 1'b1;
    for (int wait_cycles = 0; wait_cycles < 20 && cfg_ack !== 1'b1; wait_cycles++)
      @(posedge cfg_clk);
    cfg_req <= 1'b0;
    for (int wait_cycles = 0; wait_cycles < 20 && cfg_ack !== 1'b0; wait_cycles++)
      @(posedge cfg_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  bit weights_written = 1'b0;

  // Both resets are applied from time zero, and cfg_rst_n is released first
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
    repeat (7) @(posedge clk);
    #0.3;
    rst_n <= 1'b1;
    @(posedge clk);
    checking = 1'b1;

    // A weight write is held while a filter is generated, so it goes first
    fork
      begin
        cfg_access(1'b1, 16'h0100, 32'h0102_0304);
        weights_written = 1'b1;
        cfg_access(1'b0, 16'h0100, 32'd0);
        cfg_access(1'b0, 16'h0000, 32'd0);
        cfg_access(1'b0, 16'h0004, 32'd0);
      end
      begin
        wait (weights_written);
        send_channel(200);
      end
      send_gates(100);
      forever begin
        @(posedge clk);
        seed = next_random(seed);
        out_tready <= seed[7];
      end
    join_none

    repeat (CHECKED_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    $display("reset4_checked_cycles   %0d", checked);
    $display("reset4_unknown_samples  %0d", unknown);
    $display("reset4_input_beats      %0d", input_beats);
    $display("reset4_gate_beats       %0d", gate_beats);
    $display("reset4_register_acks    %0d", accesses);
    if (checked < CHECKED_CYCLES || unknown > 0)
      $display("RESET4 FAIL %0d unknown samples of control outputs after reset", unknown);
    else
      $display("RESET4 PASS no control output unknown in %0d cycles after reset", checked);
    $finish;
  end

endmodule
