// ============================================================================
// lce_store_port.sv  Frame store port and pass 1 sample path
// ============================================================================

module lce_store_port
  import lce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  advance,

  // Pass 1 reads, stage A
  input  logic                                  store_busy,
  input  logic                                  store_read,
  input  logic [FRAME_ADDR_W-1:0]               store_address,
  input  logic                                  store_zero,
  input  logic [1:0]                            sample_column,
  input  logic [7:0]                            frame_exponent,
  output logic [LANES-1:0][COMPLEX_W-1:0]       samples,

  // Frame unit writes
  input  logic                                  fs_write,
  input  logic [FRAME_ADDR_W-1:0]               fs_write_address,
  input  logic [63:0]                           fs_write_data,

  // Frame store
  output logic                                  read_enable,
  output logic                                  write_enable,
  output logic [FRAME_ADDR_W-1:0]               address,
  output logic [63:0]                           write_data,
  input  logic [63:0]                           read_data
);

  localparam int CONVERT_LATENCY = 2;

  // ==========================================================================
  // Port register
  // ==========================================================================

  // The port belongs to pass 1 while store_busy is set, and the frame unit
  // holds its writes back meanwhile.
  logic read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      write_enable <= 1'b0;
    end else if (store_busy) begin
      write_enable <= 1'b0;
      if (advance)
        read_pending <= store_read;
    end else begin
      read_pending <= 1'b0;
      write_enable <= fs_write;
    end
  end

  always_ff @(posedge clk) begin
    if (store_busy) begin
      if (advance)
        address <= store_address;
    end else if (fs_write) begin
      address <= fs_write_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!store_busy & fs_write)
      write_data <= fs_write_data;
  end

  assign read_enable = read_pending & advance;

  // ==========================================================================
  // Read data and conversion
  // ==========================================================================

  logic                            port_zero;
  logic                            output_zero;
  logic                            data_zero;
  logic [1:0]                      port_base;
  logic [1:0]                      output_base;
  logic [1:0]                      data_base;
  logic [CONVERT_LATENCY-1:0][1:0] convert_base;
  logic [1:0]                      sample_base;
  logic [63:0]                     words;
  logic [63:0]                     converted;

  always_ff @(posedge clk) begin
    if (advance) begin
      port_zero       <= store_zero;
      port_base       <= sample_column;
      output_zero     <= port_zero;
      output_base     <= port_base;
      data_zero       <= output_zero;
      data_base       <= output_base;
      convert_base[0] <= data_base;
      for (int stage = 1; stage < CONVERT_LATENCY; stage++)
        convert_base[stage] <= convert_base[stage-1];
    end
  end

  assign sample_base = convert_base[CONVERT_LATENCY-1];

  // Register on the way from the store, which sits far from the lanes
  always_ff @(posedge clk) begin
    if (advance)
      words <= read_data;
  end

  lce_frame_convert u_convert (
    .clk            (clk),
    .enable         (advance),
    .frame_exponent (frame_exponent),
    .words          (words),
    .zero           ({4{data_zero}}),
    .samples        (converted)
  );

  // Lane l takes column line + l, sample (line + l) mod 4 of the word
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] sample;
      sample        = sample_base + 2'(lane);
      samples[lane] = {16'd0, converted[16*sample +: 16]};
    end
  end

endmodule
