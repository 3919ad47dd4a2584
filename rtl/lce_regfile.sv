// ============================================================================
// lce_regfile.sv  Register file on clk behind the register port
// ============================================================================

module lce_regfile
  import lce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Register port front end
  input  logic                  request,
  input  logic                  command_write,
  input  logic [CFG_ADDR_W-1:0] command_address,
  input  logic [CFG_DATA_W-1:0] command_data,
  output logic                  acknowledge,
  output logic [CFG_DATA_W-1:0] read_data,

  // Status and events
  input  logic                  generator_busy,
  input  logic                  spectrum_ready,
  input  logic                  channel_active,
  input  logic                  drain_active,
  input  logic [5:0]            error_event,
  input  logic                  channel_done,
  input  logic                  frame_done,

  // Filter generator
  output logic [639:0]          hidden_weights
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [CFG_ADDR_W-1:0] ID_ADDRESS       = 16'h0000;
  localparam logic [CFG_ADDR_W-1:0] STATUS_ADDRESS   = 16'h0004;
  localparam logic [CFG_ADDR_W-1:0] ERROR_ADDRESS    = 16'h0008;
  localparam logic [CFG_ADDR_W-1:0] CHANNELS_ADDRESS = 16'h000C;
  localparam logic [CFG_ADDR_W-1:0] FRAMES_ADDRESS   = 16'h0010;
  localparam logic [CFG_ADDR_W-1:0] HIDDEN_BASE      = 16'h0100;
  localparam logic [CFG_ADDR_W-1:0] HIDDEN_END       = 16'h0150;
  localparam int                    HIDDEN_REGISTERS = 20;
  localparam int                    ERROR_BITS       = 7;
  localparam logic [CFG_DATA_W-1:0] ID_VALUE         = 32'h4C43_4500 + CFG_DATA_W'(LANES);

  logic                                        request_seen;
  logic                                        executing;
  logic                                        accept;
  logic                                        held;
  logic                                        perform;
  logic                                        abandon;
  logic                                        access_write;
  logic [CFG_ADDR_W-1:0]                       access_address;
  logic [CFG_DATA_W-1:0]                       access_data;
  logic                                        id_hit;
  logic                                        status_hit;
  logic                                        error_hit;
  logic                                        channels_hit;
  logic                                        frames_hit;
  logic                                        hidden_hit;
  logic                                        mapped;
  logic [4:0]                                  hidden_index;
  logic [HIDDEN_REGISTERS-1:0][CFG_DATA_W-1:0] hidden_registers;
  logic [HIDDEN_REGISTERS-1:0]                 hidden_enable;
  logic [HIDDEN_REGISTERS-1:0]                 hidden_clock;
  logic [CFG_DATA_W-1:0]                       hidden_next;
  logic                                        hidden_write;
  logic [ERROR_BITS-1:0]                       error_flags;
  logic [ERROR_BITS-1:0]                       error_set;
  logic [ERROR_BITS-1:0]                       error_clear;
  logic [CFG_DATA_W-1:0]                       channel_count;
  logic [CFG_DATA_W-1:0]                       frame_count;
  logic [CFG_DATA_W-1:0]                       status_value;
  logic [CFG_DATA_W-1:0]                       read_value;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  lce_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign accept  = request_seen & ~executing & ~acknowledge;
  assign held    = access_write & hidden_hit & generator_busy;
  assign perform = executing & request_seen & ~held;
  assign abandon = executing & ~request_seen;

  // The acknowledge rises only while the request is seen high and falls with
  // it, so an access abandoned by cfg_rst_n never raises it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      executing   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (accept) begin
        executing <= 1'b1;
      end else if (perform | abandon) begin
        executing <= 1'b0;
      end
      if (perform) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Command, qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (accept) begin
      access_write   <= command_write;
      access_address <= command_address;
      access_data    <= command_data;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign id_hit       = access_address == ID_ADDRESS;
  assign status_hit   = access_address == STATUS_ADDRESS;
  assign error_hit    = access_address == ERROR_ADDRESS;
  assign channels_hit = access_address == CHANNELS_ADDRESS;
  assign frames_hit   = access_address == FRAMES_ADDRESS;
  assign hidden_hit   = (access_address >= HIDDEN_BASE) & (access_address < HIDDEN_END) & (access_address[1:0] == 2'b00);
  assign hidden_index = access_address[6:2];
  assign mapped       = id_hit | status_hit | error_hit | channels_hit | frames_hit | hidden_hit;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Hidden weights, one clock gate per register. The gates also open during
  // reset, because the registers are cleared through their data inputs.
  assign hidden_write = perform & access_write & hidden_hit;
  assign hidden_next  = rst_n ? access_data : '0;

  for (genvar index = 0; index < HIDDEN_REGISTERS; index++) begin : hidden
    assign hidden_enable[index] = (hidden_write & (hidden_index == 5'(index))) | ~rst_n;

    lce_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (hidden_enable[index]),
      .test_en   (scan_en),
      .gated_clk (hidden_clock[index])
    );

    logic [CFG_DATA_W-1:0] register_value;

    always_ff @(posedge hidden_clock[index]) begin
      register_value <= hidden_next;
    end

    assign hidden_registers[index] = register_value;
  end

  assign hidden_weights = hidden_registers;

  // Sticky errors. An event in the cycle of its clear keeps the flag set.
  assign error_set   = {perform & ~mapped, error_event};
  assign error_clear = (perform & access_write & error_hit) ? access_data[ERROR_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // Completion counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_count <= '0;
      frame_count   <= '0;
    end else begin
      if (channel_done) begin
        channel_count <= channel_count + 1'b1;
      end
      if (frame_done) begin
        frame_count <= frame_count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign status_value = {28'd0, drain_active, channel_active, spectrum_ready, generator_busy};

  assign read_value = ({CFG_DATA_W{id_hit}}       & ID_VALUE)
                    | ({CFG_DATA_W{status_hit}}   & status_value)
                    | ({CFG_DATA_W{error_hit}}    & CFG_DATA_W'(error_flags))
                    | ({CFG_DATA_W{channels_hit}} & channel_count)
                    | ({CFG_DATA_W{frames_hit}}   & frame_count)
                    | ({CFG_DATA_W{hidden_hit}}   & hidden_registers[hidden_index]);

  // Hold register, not reset
  always_ff @(posedge clk) begin
    if (perform & ~access_write) begin
      read_data <= read_value;
    end
  end

endmodule
