// ============================================================================
// lce_spectrum_path.sv  Spectrum bank ports, taps, bins and weights
// ============================================================================

module lce_spectrum_path
  import lce_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      advance,

  // Taps from the filter generator
  input  logic                                      tap_write,
  input  logic [5:0]                                tap_address,
  input  logic [SPECTRUM_DATA_W-1:0]                tap_data,
  input  logic                                      generator_bank,

  // Filter transform
  input  logic                                      filter_bank,
  input  logic                                      tap_read,
  input  logic [4:0]                                read_line,
  input  logic [4:0]                                read_position,
  output logic [LANES-1:0][COMPLEX_W-1:0]           tap_samples,
  input  logic                                      write_bins,
  input  logic                                      result_valid,
  input  logic [9-LANE_BITS:0]                      result_sequence,
  input  logic [LANES-1:0][COMPLEX_W-1:0]           result_data,

  // Bins for frame pass 2
  input  logic                                      spectrum_bank,
  input  logic                                      weight_read,
  input  logic [9-LANE_BITS:0]                      weight_sequence,
  input  logic [3:0]                                weight_shift,
  output logic [LANES-1:0][COMPLEX_W-1:0]           weights,

  // Spectrum banks
  output logic [1:0]                                read_enable,
  output logic [1:0]                                write_enable,
  output logic [1:0][SPECTRUM_ADDR_W-1:0]           address,
  output logic [1:0][SPECTRUM_DATA_W-1:0]           write_data,
  input  logic [1:0][SPECTRUM_DATA_W-1:0]           read_data
);

  // ==========================================================================
  // Bin words of the filter transform
  // ==========================================================================

  // Bin m of lane l goes to slot (m * LANES + l) mod 4 of word
  // (m * LANES + l) / 4, the order in which frame pass 2 reads them. The
  // word collects in the port register and is written with its last slot.
  logic       capture;
  logic [9:0] result_slot;
  logic       word_done;

  assign capture     = write_bins & result_valid & advance;
  assign result_slot = 10'(result_sequence) << LANE_BITS;
  assign word_done   = result_slot[1:0] == 2'(4 - LANES);

  // ==========================================================================
  // Read requests, stage A
  // ==========================================================================

  // Tap n = 32 * row + column of a filter lies in word n / 8. Rows 16..31
  // are zero and are not read.
  logic [9:0]                         weight_slot;
  logic                               fetch;
  logic [SPECTRUM_ADDR_W-1:0]         read_address;
  logic [2:0]                         read_slot;
  logic                               read_zero;

  assign weight_slot = 10'(weight_sequence) << LANE_BITS;

  always_comb begin
    if (tap_read) begin
      fetch        = !read_position[4];
      read_address = {2'b00, read_position[3:0], read_line[4:3]};
      read_slot    = read_line[2:0];
      read_zero    = read_position[4];
    end else begin
      fetch        = weight_read & weight_slot[1:0] == 2'b00;
      read_address = weight_slot[9:2];
      read_slot    = {1'b0, weight_slot[1:0]};
      read_zero    = 1'b0;
    end
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [1:0] port_enable;
  logic [1:0] port_write;

  for (genvar bank = 0; bank < 2; bank++) begin : port

    logic write_taps;
    logic collect;
    logic write_word;
    logic read_request;

    assign write_taps   = tap_write & generator_bank == 1'(bank);
    assign collect      = capture & filter_bank == 1'(bank);
    assign write_word   = collect & word_done;
    assign read_request = fetch & spectrum_bank == 1'(bank);

    // A read waits in the register while the pipeline stalls, a write is
    // made at once.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_enable[bank] <= 1'b0;
        port_write[bank]  <= 1'b0;
      end else if (write_taps | write_word) begin
        port_enable[bank] <= 1'b1;
        port_write[bank]  <= 1'b1;
      end else if (advance) begin
        port_enable[bank] <= read_request;
        port_write[bank]  <= 1'b0;
      end else if (port_write[bank]) begin
        port_enable[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_taps)
        address[bank] <= {2'b00, tap_address};
      else if (write_word)
        address[bank] <= result_slot[9:2];
      else if (advance & read_request)
        address[bank] <= read_address;
    end

    // Every slot is written at a constant position, because Yosys turns a
    // part-select write at a variable position into a select at a negative
    // offset, which a Verilator build of the netlist reads as offset zero.
    always_ff @(posedge clk) begin
      if (write_taps) begin
        write_data[bank] <= tap_data;
      end else if (collect) begin
        for (int slot = 0; slot < 4; slot++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (result_slot[1:0] + 2'(lane) == 2'(slot))
              write_data[bank][COMPLEX_W*slot +: COMPLEX_W] <= result_data[lane];
          end
        end
      end
    end

    assign read_enable[bank]  = port_enable[bank] & !port_write[bank] & advance;
    assign write_enable[bank] = port_enable[bank] & port_write[bank];

  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic                         port_bank;
  logic                         output_bank;
  logic [2:0]                   port_slot;
  logic [2:0]                   output_slot;
  logic [2:0]                   data_slot;
  logic                         port_zero;
  logic                         output_zero;
  logic                         data_zero;
  logic [SPECTRUM_DATA_W-1:0]   words;

  always_ff @(posedge clk) begin
    if (advance) begin
      port_bank   <= spectrum_bank;
      port_slot   <= read_slot;
      port_zero   <= read_zero;
      output_bank <= port_bank;
      output_slot <= port_slot;
      output_zero <= port_zero;
      data_slot   <= output_slot;
      data_zero   <= output_zero;
    end
  end

  // Register on the way from the bank, which sits far from the lanes
  always_ff @(posedge clk) begin
    if (advance)
      words <= read_data[output_bank];
  end

  // Taps as real samples
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] tap;
      tap               = data_slot + 3'(lane);
      tap_samples[lane] = data_zero ? '0 : {16'd0, words[16*tap +: 16]};
    end
  end

  // Bins, scaled back by the spectrum's read shift
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [1:0] bin;
        bin = data_slot[1:0] + 2'(lane);
        weights[lane] <= {words[32*bin+16 +: 16] << weight_shift, words[32*bin +: 16] << weight_shift};
      end
    end
  end

endmodule
