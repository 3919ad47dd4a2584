// ============================================================================
// lce_regport_front.sv  Register port front end on cfg_clk
// ============================================================================

module lce_regport_front
  import lce_pkg::*;
(
  input  logic                  cfg_clk,
  input  logic                  cfg_reset_n,
  input  logic                  core_reset_n,

  // Host
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [CFG_DATA_W-1:0] cfg_wdata,
  output logic                  cfg_ack,
  output logic [CFG_DATA_W-1:0] cfg_rdata,

  // Register file
  output logic                  request,
  output logic                  command_write,
  output logic [CFG_ADDR_W-1:0] command_address,
  output logic [CFG_DATA_W-1:0] command_data,
  input  logic                  acknowledge,
  input  logic [CFG_DATA_W-1:0] read_data
);

  logic host_request;
  logic acknowledge_seen;
  logic core_running;
  logic request_delayed;
  logic armed;
  logic captured;
  logic acknowledged;
  logic waiting;
  logic start;
  logic capture;
  logic finish;

  // ==========================================================================
  // Crossings from clk
  // ==========================================================================

  lce_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // Raw rst_n pin, both edges synchronized
  lce_sync u_core_reset_sync (
    .clk      (cfg_clk),
    .async_in (core_reset_n),
    .sync_out (core_running)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  assign start   = cfg_reset_n & host_request & ~request & ~acknowledge_seen;
  assign waiting = request & ~captured & ~acknowledged;
  assign capture = waiting & armed & acknowledge_seen & core_running;
  assign finish  = acknowledged & ~host_request;

  // An acknowledge counts only after it has been seen low in a sample taken
  // since the request rose. A core released from rst_n at the end of the last
  // access may repeat it and acknowledge late, and that acknowledge must not
  // be taken for this access.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      request_delayed <= 1'b0;
      armed           <= 1'b0;
    end else begin
      request_delayed <= request;
      if (waiting & request_delayed & ~acknowledge_seen) begin
        armed <= 1'b1;
      end else if (finish) begin
        armed <= 1'b0;
      end
    end
  end

  // While the core is in reset, a capture is dropped and cfg_ack stays low.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      host_request <= 1'b0;
      request      <= 1'b0;
      captured     <= 1'b0;
      acknowledged <= 1'b0;
    end else begin
      host_request <= cfg_req;
      captured     <= capture;
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (captured & core_running) begin
        acknowledged <= 1'b1;
      end else if (finish) begin
        acknowledged <= 1'b0;
      end
    end
  end

  assign cfg_ack = acknowledged & cfg_reset_n;

  // ==========================================================================
  // Command and read data
  // ==========================================================================

  // The command is not reset, so cfg_rst_n cannot change it under a core that
  // may still be loading it.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      command_write   <= cfg_write;
      command_address <= cfg_addr;
      command_data    <= cfg_wdata;
    end
  end

  // Qualified by the synchronized acknowledge
  always_ff @(posedge cfg_clk) begin
    if (capture) begin
      cfg_rdata <= read_data;
    end
  end

endmodule
