// ============================================================================
// lce_regport_tb.sv  Register port testbench, both clock domains
// ============================================================================

`timescale 1ns / 1ps

module lce_regport_tb;

  import lce_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real         CFG_PERIOD       = 4.0;
  localparam real         HOST_DELAY       = 1.0;
  localparam int          WAIT_CYCLES      = 200;
  localparam real         WATCHDOG_NS      = 1.0e6;
  localparam int          SHOWN_FAILURES   = 20;

  localparam logic [15:0] ID_ADDRESS       = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS   = 16'h0004;
  localparam logic [15:0] ERROR_ADDRESS    = 16'h0008;
  localparam logic [15:0] CHANNELS_ADDRESS = 16'h000C;
  localparam logic [15:0] FRAMES_ADDRESS   = 16'h0010;
  localparam logic [15:0] HIDDEN_BASE      = 16'h0100;
  localparam int          HIDDEN_REGISTERS = 20;
  localparam logic [31:0] ID_VALUE         = 32'h4C43_4500 + LANES;
  localparam logic [6:0]  ADDRESS_ERROR    = 7'h40;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  int   cfg_phase_ps;

  always #0.5 clk = ~clk;

  // The phase keeps cfg_clk edges away from clk edges and varies by run
  initial begin
    if (!$value$plusargs("cfg_phase_ps=%d", cfg_phase_ps)) begin
      cfg_phase_ps = 1414;
    end
    #(cfg_phase_ps / 1000.0);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                  core_reset_n;
  logic                  cfg_reset_n;

  logic                  cfg_req         = 1'b0;
  logic                  cfg_write       = 1'b0;
  logic [CFG_ADDR_W-1:0] cfg_addr        = '0;
  logic [CFG_DATA_W-1:0] cfg_wdata       = '0;
  logic                  cfg_ack;
  logic [CFG_DATA_W-1:0] cfg_rdata;

  logic                  request;
  logic                  command_write;
  logic [CFG_ADDR_W-1:0] command_address;
  logic [CFG_DATA_W-1:0] command_data;
  logic                  acknowledge;
  logic [CFG_DATA_W-1:0] read_data;

  logic                  generator_busy  = 1'b0;
  logic                  spectrum_ready  = 1'b0;
  logic                  channel_active  = 1'b0;
  logic                  drain_active    = 1'b0;
  logic [5:0]            error_event     = '0;
  logic                  channel_done    = 1'b0;
  logic                  frame_done      = 1'b0;
  logic [639:0]          hidden_weights;

  // Crossing nets as each side sees them
  logic                  request_late         = 1'b0;
  logic                  command_write_late   = 1'b0;
  logic [CFG_ADDR_W-1:0] command_address_late = '0;
  logic [CFG_DATA_W-1:0] command_data_late    = '0;
  logic                  acknowledge_late     = 1'b0;
  logic [CFG_DATA_W-1:0] read_data_late       = '0;
  logic                  rst_n_late           = 1'b0;

  lce_reset_sync u_core_reset (
    .clk           (clk),
    .test_mode     (test_mode),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_reset_n)
  );

  lce_reset_sync u_cfg_reset (
    .clk           (cfg_clk),
    .test_mode     (test_mode),
    .async_reset_n (cfg_rst_n),
    .sync_reset_n  (cfg_reset_n)
  );

  lce_regport_front u_front (
    .cfg_clk         (cfg_clk),
    .cfg_reset_n     (cfg_reset_n),
    .core_reset_n    (rst_n_late),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .request         (request),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .acknowledge     (acknowledge_late),
    .read_data       (read_data_late)
  );

  lce_regfile u_regfile (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (1'b0),
    .request         (request_late),
    .command_write   (command_write_late),
    .command_address (command_address_late),
    .command_data    (command_data_late),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .generator_busy  (generator_busy),
    .spectrum_ready  (spectrum_ready),
    .channel_active  (channel_active),
    .drain_active    (drain_active),
    .error_event     (error_event),
    .channel_done    (channel_done),
    .frame_done      (frame_done),
    .hidden_weights  (hidden_weights)
  );

  // ==========================================================================
  // Crossing delays
  // ==========================================================================

  // A crossing net may arrive up to its 1 ns maximum delay late, and a
  // synchronizer may resolve one cycle of its clock late. Some runs add both,
  // which zero-delay simulation of the crossings would never show.
  real request_delay;
  real acknowledge_delay;
  real data_delay;
  real core_reset_delay;

  function automatic real delay_argument(input string name);
    int picoseconds;
    if (!$value$plusargs({name, "=%d"}, picoseconds)) begin
      picoseconds = 0;
    end
    return picoseconds / 1000.0;
  endfunction

  initial begin
    request_delay     = delay_argument("request_delay_ps");
    acknowledge_delay = delay_argument("acknowledge_delay_ps");
    data_delay        = delay_argument("data_delay_ps");
    core_reset_delay  = delay_argument("core_reset_delay_ps");
  end

  always @(request)         request_late         <= #(request_delay) request;
  always @(command_write)   command_write_late   <= #(data_delay) command_write;
  always @(command_address) command_address_late <= #(data_delay) command_address;
  always @(command_data)    command_data_late    <= #(data_delay) command_data;
  always @(acknowledge)     acknowledge_late     <= #(acknowledge_delay) acknowledge;
  always @(read_data)       read_data_late       <= #(data_delay) read_data;
  always @(rst_n)           rst_n_late           <= #(core_reset_delay) rst_n;

  // ==========================================================================
  // Failures
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= SHOWN_FAILURES) begin
      $display("FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  bit  checking        = 1'b0;
  bit  hasty_host      = 1'b0;
  real cfg_edge_time   = -1.0;
  real start_edge_time = -1.0;
  real ack_rise_time   = -1.0;

  always @(posedge cfg_clk) begin
    cfg_edge_time = $realtime;
    if (u_front.start === 1'b1) begin
      start_edge_time = $realtime;
    end
  end

  always @(posedge cfg_ack) begin
    ack_rise_time = $realtime;
  end

  // cfg_ack moves on cfg_clk edges, except when cfg_rst_n forces it low
  always @(cfg_ack) begin
    if (checking) begin
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
        fail("cfg_ack unknown");
      end else if ($realtime != cfg_edge_time && !(cfg_ack === 1'b0 && cfg_rst_n === 1'b0)) begin
        fail("cfg_ack changed between cfg_clk edges");
      end
      if (cfg_ack === 1'b1 && cfg_req !== 1'b1) begin
        fail("cfg_ack rose without a request");
      end
      if (cfg_ack === 1'b0 && cfg_req !== 1'b0 && cfg_rst_n !== 1'b0 && !hasty_host) begin
        fail("cfg_ack fell while the request was high");
      end
    end
  end

  always @(cfg_rdata) begin
    if (checking) begin
      if ($realtime != cfg_edge_time) begin
        fail("cfg_rdata changed between cfg_clk edges");
      end
      if (cfg_ack === 1'b1) begin
        fail("cfg_rdata changed while cfg_ack was high");
      end
    end
  end

  // The command moves only when an access starts, with the core idle
  always @(command_write or command_address or command_data) begin
    if (checking) begin
      if ($realtime != start_edge_time) begin
        fail("command changed outside the start of an access");
      end
      if (u_regfile.request_seen !== 1'b0 || u_regfile.executing !== 1'b0 || acknowledge !== 1'b0) begin
        fail("command changed before the core saw the last request fall");
      end
    end
  end

  // Weights move only between filters
  always @(hidden_weights) begin
    if (checking && generator_busy !== 1'b0) begin
      fail("hidden weights changed while the generator was busy");
    end
  end

  // ==========================================================================
  // Host
  // ==========================================================================

  real host_edge_time = -1.0;

  // Driven just after a cfg_clk edge, so right after host_drop the next
  // access starts in the cycle after cfg_ack was seen low
  task automatic host_raise(input logic write, input logic [15:0] address, input logic [31:0] data);
    if ($realtime != host_edge_time) begin
      @(posedge cfg_clk);
    end
    #(HOST_DELAY);
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
  endtask

  // Samples cfg_ack on cfg_clk edges; got stays 0 on a time-out
  task automatic host_wait_ack(input int limit, output bit got, output logic [31:0] data);
    int cycles;
    got    = 1'b0;
    data   = 'x;
    cycles = 0;
    while (!got && cycles < limit) begin
      @(posedge cfg_clk);
      host_edge_time = $realtime;
      if (cfg_ack === 1'b1) begin
        got  = 1'b1;
        data = cfg_rdata;
      end
      cycles++;
    end
  endtask

  // The port lines are scrambled once the request is down
  task automatic host_drop();
    int cycles;
    #(HOST_DELAY);
    cfg_req   = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr  = 16'($urandom);
    cfg_wdata = $urandom;
    cycles    = 0;
    do begin
      @(posedge cfg_clk);
      host_edge_time = $realtime;
      cycles++;
    end while (cfg_ack !== 1'b0 && cycles < WAIT_CYCLES);
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack stayed high after the request fell");
    end
  endtask

  task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    bit got;
    host_raise(write, address, data);
    host_wait_ack(WAIT_CYCLES, got, value);
    if (!got) begin
      fail($sformatf("no cfg_ack for an access to 0x%04h", address));
    end
    host_drop();
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic register_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    cfg_access(1'b0, address, $urandom, value);
    if (value !== expected) begin
      fail($sformatf("%s: read 0x%08h at 0x%04h, expected 0x%08h", what, value, address, expected));
    end
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] hidden_model [HIDDEN_REGISTERS];
  logic [31:0] channels_model;
  logic [31:0] frames_model;

  function automatic logic [15:0] hidden_address(input int index);
    return HIDDEN_BASE + 16'(4 * index);
  endfunction

  task automatic clear_model();
    for (int index = 0; index < HIDDEN_REGISTERS; index++) begin
      hidden_model[index] = '0;
    end
    channels_model = '0;
    frames_model   = '0;
  endtask

  // Weight w = 5i + k is byte (w mod 4) of register w / 4
  task automatic check_weights(input string what);
    for (int weight = 0; weight < 4 * HIDDEN_REGISTERS; weight++) begin
      if (hidden_weights[8 * weight +: 8] !== hidden_model[weight / 4][8 * (weight % 4) +: 8]) begin
        fail($sformatf("%s: weight %0d is 0x%02h, expected 0x%02h", what, weight,
                       hidden_weights[8 * weight +: 8], hidden_model[weight / 4][8 * (weight % 4) +: 8]));
      end
    end
  endtask

  task automatic check_hidden_registers(input string what);
    for (int index = 0; index < HIDDEN_REGISTERS; index++) begin
      register_check(hidden_address(index), hidden_model[index], what);
    end
    check_weights(what);
  endtask

  // Distinct, nonzero values
  task automatic fill_hidden_registers();
    for (int index = 0; index < HIDDEN_REGISTERS; index++) begin
      hidden_model[index] = {$urandom} & 32'hFFFF_FF00 | 32'(index + 1);
      register_write(hidden_address(index), hidden_model[index]);
    end
    check_weights("hidden weights after writes");
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic wait_cfg_cycles(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  task automatic pulse_error_events(input logic [5:0] events);
    @(negedge clk);
    error_event = events;
    @(negedge clk);
    error_event = '0;
  endtask

  task automatic set_busy(input logic busy);
    @(negedge clk);
    generator_busy = busy;
  endtask

  task automatic core_idle_check(input string what);
    if (u_regfile.executing !== 1'b0 || acknowledge !== 1'b0) begin
      fail($sformatf("%s: the core did not return to idle", what));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Both resets together
  task automatic test_reset_values();
    #(37.3);
    rst_n = 1'b1;
    #(9.1);
    cfg_rst_n = 1'b1;
    wait_cfg_cycles(4);
    checking = 1'b1;
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack not low after reset");
    end
    register_check(ID_ADDRESS, ID_VALUE, "ID");
    register_check(STATUS_ADDRESS, 32'h0, "STATUS after reset");
    register_check(ERROR_ADDRESS, 32'h0, "ERROR after reset");
    register_check(CHANNELS_ADDRESS, 32'h0, "CHANNELS after reset");
    register_check(FRAMES_ADDRESS, 32'h0, "FRAMES after reset");
    clear_model();
    check_hidden_registers("HIDDEN_W after reset");
  endtask

  task automatic test_hidden_registers();
    fill_hidden_registers();
    check_hidden_registers("HIDDEN_W read back");
    for (int index = HIDDEN_REGISTERS - 1; index >= 0; index -= 3) begin
      hidden_model[index] = ~hidden_model[index];
      register_write(hidden_address(index), hidden_model[index]);
    end
    check_hidden_registers("HIDDEN_W rewritten");
  endtask

  // Writes to read-only registers are ignored without an error
  task automatic test_read_only();
    register_write(ID_ADDRESS, ~ID_VALUE);
    register_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    register_write(CHANNELS_ADDRESS, 32'h1234_5678);
    register_write(FRAMES_ADDRESS, 32'h8765_4321);
    register_check(ID_ADDRESS, ID_VALUE, "ID after a write");
    register_check(STATUS_ADDRESS, 32'h0, "STATUS after a write");
    register_check(CHANNELS_ADDRESS, 32'h0, "CHANNELS after a write");
    register_check(FRAMES_ADDRESS, 32'h0, "FRAMES after a write");
    register_check(ERROR_ADDRESS, 32'h0, "ERROR after read-only writes");
  endtask

  task automatic test_status();
    for (int pattern = 0; pattern < 16; pattern++) begin
      @(negedge clk);
      generator_busy = pattern[0];
      spectrum_ready = pattern[1];
      channel_active = pattern[2];
      drain_active   = pattern[3];
      register_check(STATUS_ADDRESS, 32'(pattern), "STATUS");
    end
    @(negedge clk);
    generator_busy = 1'b0;
    spectrum_ready = 1'b0;
    channel_active = 1'b0;
    drain_active   = 1'b0;
  endtask

  task automatic test_counters();
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(negedge clk);
      channel_done   = 1'($urandom % 5 == 0);
      frame_done     = 1'($urandom % 2 == 0);
      channels_model = channels_model + 32'(channel_done);
      frames_model   = frames_model + 32'(frame_done);
    end
    @(negedge clk);
    channel_done = 1'b0;
    frame_done   = 1'b0;
    register_check(CHANNELS_ADDRESS, channels_model, "CHANNELS");
    register_check(FRAMES_ADDRESS, frames_model, "FRAMES");
  endtask

  task automatic test_errors();
    logic [6:0] flags;
    bit         got;
    logic [31:0] unused;

    // Sticky set, one bit at a time
    flags = '0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      pulse_error_events(6'(1 << bit_index));
      flags[bit_index] = 1'b1;
      register_check(ERROR_ADDRESS, 32'(flags), "ERROR after an event");
    end
    register_check(ERROR_ADDRESS, 32'(flags), "ERROR read twice");

    // Write one to clear
    register_write(ERROR_ADDRESS, 32'h0);
    register_check(ERROR_ADDRESS, 32'(flags), "ERROR after writing zeros");
    register_write(ERROR_ADDRESS, 32'h15);
    flags &= ~7'h15;
    register_check(ERROR_ADDRESS, 32'(flags), "ERROR after clearing bits 0, 2 and 4");
    register_write(ERROR_ADDRESS, 32'hFFFF_FFFF);
    register_check(ERROR_ADDRESS, 32'h0, "ERROR after clearing all");

    // An event in the cycle of its clear wins
    pulse_error_events(6'h08);
    host_raise(1'b1, ERROR_ADDRESS, 32'h08);
    @(negedge clk);
    while (u_regfile.perform !== 1'b1) begin
      @(negedge clk);
    end
    error_event = 6'h08;
    @(negedge clk);
    error_event = '0;
    host_wait_ack(WAIT_CYCLES, got, unused);
    if (!got) begin
      fail("no cfg_ack for the ERROR clear");
    end
    host_drop();
    register_check(ERROR_ADDRESS, 32'h08, "ERROR event during its clear");
    register_write(ERROR_ADDRESS, 32'h08);
    register_check(ERROR_ADDRESS, 32'h0, "ERROR cleared again");
  endtask

  // Unmapped: reads give zero, writes are dropped, ERROR[6] is set
  task automatic test_unmapped();
    logic [15:0] addresses [19];
    addresses = '{16'h0014, 16'h0018, 16'h00FC, 16'h0001, 16'h0002, 16'h0003, 16'h0006,
                  16'h0101, 16'h0102, 16'h0150, 16'h0154, 16'h017C, 16'h0180, 16'h01FC,
                  16'h0200, 16'h1100, 16'h4000, 16'h8100, 16'hFFFC};
    foreach (addresses[index]) begin
      register_check(addresses[index], 32'h0, "unmapped read");
      register_check(ERROR_ADDRESS, 32'(ADDRESS_ERROR), "ERROR after an unmapped read");
      register_write(ERROR_ADDRESS, 32'(ADDRESS_ERROR));
      register_write(addresses[index], $urandom);
      register_check(ERROR_ADDRESS, 32'(ADDRESS_ERROR), "ERROR after an unmapped write");
      register_write(ERROR_ADDRESS, 32'(ADDRESS_ERROR));
    end
    register_check(ERROR_ADDRESS, 32'h0, "ERROR after the unmapped accesses");
    register_check(ID_ADDRESS, ID_VALUE, "ID after unmapped writes");
    register_check(CHANNELS_ADDRESS, channels_model, "CHANNELS after unmapped writes");
    register_check(FRAMES_ADDRESS, frames_model, "FRAMES after unmapped writes");
    check_hidden_registers("HIDDEN_W after unmapped writes");
  endtask

  // A HIDDEN_W write waits for the generator; other accesses do not
  task automatic test_held_write();
    bit          got;
    logic [31:0] value;
    logic [31:0] unused;

    set_busy(1'b1);
    register_check(hidden_address(5), hidden_model[5], "HIDDEN_W read while busy");
    pulse_error_events(6'h01);
    register_write(ERROR_ADDRESS, 32'h01);
    register_check(ERROR_ADDRESS, 32'h0, "ERROR cleared while busy");

    value = ~hidden_model[5];
    host_raise(1'b1, hidden_address(5), value);
    host_wait_ack(60, got, unused);
    if (got) begin
      fail("HIDDEN_W write acknowledged while the generator was busy");
    end
    if (u_regfile.executing !== 1'b1) begin
      fail("HIDDEN_W write not held in the core");
    end
    check_weights("weights while a write is held");
    set_busy(1'b0);
    host_wait_ack(WAIT_CYCLES, got, unused);
    if (!got) begin
      fail("held HIDDEN_W write not acknowledged after the generator finished");
    end
    host_drop();
    hidden_model[5] = value;
    check_hidden_registers("HIDDEN_W after a held write");
  endtask

  // cfg_rst_n alone. A held write is dropped, cut reads leave no stale data,
  // and an access in the first cycle after the reset ends is served.
  task automatic test_cfg_reset();
    bit          got;
    bit          ack_was_high;
    int          cut_before_ack;
    int          cut_during_ack;
    int          target;
    int          other;
    logic [31:0] value;
    real         delay;

    // Held write abandoned by the core
    set_busy(1'b1);
    host_raise(1'b1, hidden_address(7), ~hidden_model[7]);
    wait_cfg_cycles(20);
    #(1.37);
    cfg_rst_n = 1'b0;
    cfg_req   = 1'b0;
    #(9.3);
    cfg_rst_n = 1'b1;
    wait_cfg_cycles(10);
    core_idle_check("held write cut by cfg_rst_n");
    set_busy(1'b0);
    wait_cfg_cycles(10);
    check_hidden_registers("HIDDEN_W after a dropped write");

    // Reads cut at many points
    cut_before_ack = 0;
    cut_during_ack = 0;
    for (int step = 0; step < 64; step++) begin
      target = step % HIDDEN_REGISTERS;
      other  = (step + 7) % HIDDEN_REGISTERS;
      delay  = 0.13 + 0.77 * step;
      host_raise(1'b0, hidden_address(target), $urandom);
      #(delay);
      ack_was_high = cfg_ack;
      cfg_rst_n    = 1'b0;
      if (step % 4 != 3) begin
        cfg_req = 1'b0;
      end
      #(0.01);
      if (cfg_ack !== 1'b0) begin
        fail("cfg_ack not forced low by cfg_rst_n");
      end
      if (ack_was_high) begin
        cut_during_ack++;
      end else begin
        cut_before_ack++;
      end
      #(3.3 + 2.9 * (step % 4));
      cfg_rst_n = 1'b1;
      if (step % 4 == 3) begin
        // Request held through the reset is carried out
        host_wait_ack(WAIT_CYCLES, got, value);
        if (!got) begin
          fail("request held through cfg_rst_n not acknowledged");
        end else if (value !== hidden_model[target]) begin
          fail($sformatf("read held through cfg_rst_n gave 0x%08h, expected 0x%08h", value, hidden_model[target]));
        end
        host_drop();
      end else begin
        if (step % 4 == 1) begin
          @(posedge cfg_reset_n);
        end
        register_check(hidden_address(other), hidden_model[other], "first read after cfg_rst_n");
      end
    end
    $display("cfg_rst_n sweep: %0d cut before cfg_ack, %0d with cfg_ack high", cut_before_ack, cut_during_ack);
    if (cut_before_ack == 0 || cut_during_ack == 0) begin
      fail("cfg_rst_n sweep missed a phase of the handshake");
    end

    // First write after the reset
    cfg_rst_n = 1'b0;
    #(6.1);
    cfg_rst_n = 1'b1;
    hidden_model[11] = 32'hA5C3_0F11;
    register_write(hidden_address(11), hidden_model[11]);
    check_hidden_registers("HIDDEN_W after cfg_rst_n alone");
    register_check(CHANNELS_ADDRESS, channels_model, "CHANNELS after cfg_rst_n alone");
    register_check(FRAMES_ADDRESS, frames_model, "FRAMES after cfg_rst_n alone");
  endtask

  // rst_n alone, asserted from 0 to 16 ns after the core raises its
  // acknowledge. An access completes with the value read before the reset,
  // or is carried out again after release.
  task automatic core_reset_sweep(input bit write, input real width, output int completed, output int in_flight,
                                  output int repeated);
    bit          got;
    int          target;
    logic [31:0] value;
    logic [31:0] data;
    real         fall_time;
    real         rise_time;
    real         step_time;

    completed = 0;
    in_flight = 0;
    repeated  = 0;
    for (int step = 0; step <= 64; step++) begin
      target = step % HIDDEN_REGISTERS;
      value  = {$urandom} | 32'h0100_0000;
      if (!write) begin
        register_write(hidden_address(target), value);
      end
      host_raise(write, hidden_address(target), value);
      @(posedge acknowledge);
      step_time = 0.25 * step;
      #(step_time);
      fall_time = $realtime;
      rst_n     = 1'b0;
      #(width);
      rise_time = $realtime;
      rst_n     = 1'b1;
      clear_model();
      host_wait_ack(WAIT_CYCLES, got, data);
      if (!got) begin
        fail("access across rst_n never acknowledged");
      end else if (write) begin
        repeated++;
      end else if (ack_rise_time <= fall_time + core_reset_delay + 2.0 * CFG_PERIOD + 0.001) begin
        completed++;
        if (ack_rise_time > fall_time) begin
          in_flight++;
        end
        if (data !== value) begin
          fail($sformatf("read completed across rst_n gave 0x%08h, expected 0x%08h", data, value));
        end
      end else if (ack_rise_time > rise_time) begin
        repeated++;
        if (data !== 32'h0) begin
          fail($sformatf("read repeated after rst_n gave 0x%08h, expected 0", data));
        end
      end else begin
        fail($sformatf("cfg_ack rose %0.3f ns into rst_n", ack_rise_time - fall_time));
      end
      host_drop();
      if (write) begin
        hidden_model[target] = value;
        register_check(hidden_address(target), value, "write carried out again after rst_n");
      end
    end
  endtask

  // rst_n released around the end of a transfer. The core carries out again
  // the read it still sees, and that late acknowledge must not be taken for
  // the next access.
  task automatic test_reset_at_finish();
    bit          got;
    logic [31:0] value;
    real         drop_time;
    real         offset;

    @(negedge clk);
    drain_active = 1'b1;
    for (int step = 0; step < 81; step++) begin
      offset = -12.0 + 0.25 * step;
      host_raise(1'b0, STATUS_ADDRESS, $urandom);
      host_wait_ack(WAIT_CYCLES, got, value);
      if (!got || value !== 32'h8) begin
        fail("STATUS read before the reset failed");
      end
      #(0.3);
      rst_n     = 1'b0;
      drop_time = host_edge_time + 6.0 * CFG_PERIOD + HOST_DELAY;
      fork
        begin
          #(drop_time + offset - $realtime);
          rst_n = 1'b1;
        end
        begin
          wait_cfg_cycles(6);
          host_drop();
          register_check(ID_ADDRESS, ID_VALUE, "first read after rst_n released at the end of a transfer");
        end
      join
    end
    @(negedge clk);
    drain_active = 1'b0;
    clear_model();
  endtask

  // A host that raises its next request before cfg_ack falls. The command
  // must still wait until the core has seen the last request fall.
  task automatic test_hasty_host();
    bit          got;
    int          target;
    logic [31:0] value;

    hasty_host = 1'b1;
    host_raise(1'b0, hidden_address(0), $urandom);
    for (int step = 1; step <= 12; step++) begin
      target = step % HIDDEN_REGISTERS;
      host_wait_ack(WAIT_CYCLES, got, value);
      if (!got || value !== hidden_model[(step - 1) % HIDDEN_REGISTERS]) begin
        fail("read by a hasty host failed");
      end
      #(HOST_DELAY);
      cfg_req = 1'b0;
      repeat (step % 3) @(posedge cfg_clk);
      host_raise(1'b0, hidden_address(target), $urandom);
      while (cfg_ack !== 1'b0) begin
        @(posedge cfg_clk);
      end
    end
    host_wait_ack(WAIT_CYCLES, got, value);
    if (!got || value !== hidden_model[12]) begin
      fail("last read by a hasty host failed");
    end
    host_drop();
    hasty_host = 1'b0;
  endtask

  task automatic test_core_reset();
    bit          got;
    int          completed;
    int          in_flight;
    int          repeated;
    logic [31:0] value;
    logic [31:0] unused;

    core_reset_sweep(1'b0, 12.0, completed, in_flight, repeated);
    $display("rst_n read sweep, 12 ns: %0d completed (%0d while rst_n was low), %0d carried out again",
             completed, in_flight, repeated);
    if (in_flight == 0 || repeated == 0) begin
      fail("rst_n read sweep missed an outcome");
    end
    core_reset_sweep(1'b0, 31.3, completed, in_flight, repeated);
    $display("rst_n read sweep, 31 ns: %0d completed (%0d while rst_n was low), %0d carried out again",
             completed, in_flight, repeated);
    if (in_flight == 0 || repeated == 0) begin
      fail("rst_n read sweep missed an outcome");
    end
    core_reset_sweep(1'b1, 12.0, completed, in_flight, repeated);

    // Core state is cleared
    register_check(ERROR_ADDRESS, 32'h0, "ERROR after rst_n");
    register_check(CHANNELS_ADDRESS, 32'h0, "CHANNELS after rst_n");
    register_check(FRAMES_ADDRESS, 32'h0, "FRAMES after rst_n");

    // A held write is carried out after release
    fill_hidden_registers();
    set_busy(1'b1);
    value = 32'h5A5A_0003;
    host_raise(1'b1, hidden_address(3), value);
    wait_cfg_cycles(12);
    #(0.77);
    rst_n          = 1'b0;
    generator_busy = 1'b0;
    clear_model();
    #(23.9);
    rst_n = 1'b1;
    host_wait_ack(WAIT_CYCLES, got, unused);
    if (!got) begin
      fail("held write across rst_n not acknowledged");
    end
    host_drop();
    hidden_model[3] = value;
    check_hidden_registers("HIDDEN_W after a held write across rst_n");

    // A request raised during the reset waits for release
    fill_hidden_registers();
    rst_n = 1'b0;
    clear_model();
    host_raise(1'b0, hidden_address(9), $urandom);
    host_wait_ack(40, got, value);
    if (got) begin
      fail("access acknowledged while rst_n was asserted");
    end
    rst_n = 1'b1;
    host_wait_ack(WAIT_CYCLES, got, value);
    if (!got) begin
      fail("access waiting through rst_n not acknowledged");
    end else if (value !== 32'h0) begin
      fail($sformatf("read waiting through rst_n gave 0x%08h, expected 0", value));
    end
    host_drop();

    // First access after the reset ends, at several phases
    for (int step = 0; step < 8; step++) begin
      fill_hidden_registers();
      rst_n = 1'b0;
      clear_model();
      #(15.0 + 0.53 * step);
      rst_n = 1'b1;
      hidden_model[step] = 32'hC0DE_0000 | 32'(step);
      register_write(hidden_address(step), hidden_model[step]);
      check_hidden_registers("first write after rst_n");
    end
  endtask

  // test_mode passes both raw resets straight through
  task automatic test_bypass();
    wait_cfg_cycles(2);
    checking  = 1'b0;
    test_mode = 1'b1;
    #(0.31);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #(0.01);
    if (core_reset_n !== 1'b0 || cfg_reset_n !== 1'b0) begin
      fail("test_mode does not pass the asserted resets");
    end
    #(0.2);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    #(0.01);
    if (core_reset_n !== 1'b1 || cfg_reset_n !== 1'b1) begin
      fail("test_mode does not pass the released resets");
    end
    test_mode = 1'b0;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #(20.3);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    clear_model();
    wait_cfg_cycles(3);
    checking = 1'b1;
    register_check(ID_ADDRESS, ID_VALUE, "ID after test_mode");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    test_reset_values();
    test_hidden_registers();
    test_read_only();
    test_status();
    test_counters();
    test_errors();
    test_unmapped();
    test_held_write();
    test_hasty_host();
    test_cfg_reset();
    test_core_reset();
    test_reset_at_finish();
    test_bypass();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish(0);
  end

endmodule
