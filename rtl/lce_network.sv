// ============================================================================
// lce_network.sv  Transpose network between lanes and banks
// ============================================================================

module lce_network
  import lce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  advance,

  // Lane reads, stage A
  input  logic                                  bank_read,
  input  logic [4:0]                            read_line,
  input  logic [4:0]                            read_position,
  input  logic                                  read_rows,
  input  logic                                  parity,

  // Drain reads
  input  logic                                  drain_read,
  input  logic [4:0]                            drain_row,
  input  logic [2:0]                            drain_quad,
  input  logic                                  drain_parity,
  output logic [63:0]                           drain_data,

  // Lane inputs
  input  logic                                  source_banks,
  input  logic                                  source_store,
  input  logic                                  source_taps,
  input  logic [LANES-1:0][COMPLEX_W-1:0]       store_samples,
  input  logic [LANES-1:0][COMPLEX_W-1:0]       tap_samples,
  output logic [LANES-1:0][COMPLEX_W-1:0]       lane_data,

  // Lane results
  input  logic                                  result_valid,
  input  logic [4:0]                            result_line,
  input  logic [4:0]                            result_index,
  input  logic [LANES-1:0][COMPLEX_W-1:0]       result_data,
  input  logic                                  write_banks,
  input  logic                                  write_rows,

  // Banks
  output logic [BANKS-1:0]                      read_enable,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]     read_address,
  input  logic [BANKS-1:0][BANK_DATA_W-1:0]     read_data,
  output logic [BANKS-1:0]                      write_enable,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]     write_address,
  output logic [BANKS-1:0][BANK_DATA_W-1:0]     write_data,
  output logic [BANKS-1:0][BANK_DATA_W-1:0]     write_mask
);

  // Slot of element (row, column): 8 * row + column / 4 in parity 0, the
  // transposed slot in parity 1. Word is slot / 2, half is slot mod 2.
  function automatic logic [7:0] slot(input logic [4:0] row, input logic [4:0] column, input logic transposed);
    slot = transposed ? {column, row[4:2]} : {row, column[4:2]};
  endfunction

  // ==========================================================================
  // Read addresses
  // ==========================================================================

  logic [1:0]                        read_base;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] lane_address;
  logic [BANKS-1:0]                  lane_half;
  logic [BANKS-1:0]                  lane_enable;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] drain_address;
  logic [BANKS-1:0]                  drain_half;

  // Lane l reads bank (base + l) mod 4
  assign read_base = read_line[1:0] + read_position[1:0];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [1:0] lane;
      logic [4:0] line;
      lane              = 2'(bank) - read_base;
      line              = read_line | 5'(lane);
      lane_enable[bank] = bank_read & 3'(lane) < 3'(LANES);
      if (read_rows)
        {lane_address[bank], lane_half[bank]} = slot(line, read_position, parity);
      else
        {lane_address[bank], lane_half[bank]} = slot(read_position, line, parity);
    end
  end

  // Beat (row, quad) takes column 4 * quad + s from bank (row + s) mod 4
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [1:0] sample;
      sample                                  = 2'(bank) - drain_row[1:0];
      {drain_address[bank], drain_half[bank]} = slot(drain_row, {drain_quad, sample}, drain_parity);
    end
  end

  // --------------------------------------------------------------------------
  // Address registers
  // --------------------------------------------------------------------------

  // Lane reads hold with the pass pipeline. Drain reads run every cycle and
  // never overlap them.
  logic [BANKS-1:0]            lane_pending;
  logic                        drain_pending;
  logic [BANKS-1:0]            half_select;
  logic [BANKS-1:0]            rotation;
  logic [BANKS-1:0]            data_half;
  logic [BANKS-1:0]            data_rotation;
  logic [BANKS-1:0]            lane_rotation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pending  <= '0;
      drain_pending <= 1'b0;
    end else begin
      drain_pending <= drain_read;
      if (drain_read)
        lane_pending <= '0;
      else if (advance)
        lane_pending <= lane_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      read_address <= drain_address;
      half_select  <= drain_half;
      rotation     <= BANKS'(1) << drain_row[1:0];
    end else if (advance) begin
      read_address <= lane_address;
      half_select  <= lane_half;
      rotation     <= BANKS'(1) << read_base;
    end
  end

  assign read_enable = (lane_pending & {BANKS{advance}}) | {BANKS{drain_pending}};

  // Selects for the data the banks return. The lanes' copy of the rotation
  // also carries the source, which keeps that gate off the macro path.
  always_ff @(posedge clk) begin
    if (drain_pending | advance) begin
      data_half     <= half_select;
      data_rotation <= rotation;
      lane_rotation <= rotation & {BANKS{source_banks}};
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Kept to one half-word mux and one one-hot rotation from the macro outputs
  // to the lane input registers.
  logic [BANKS-1:0][COMPLEX_W-1:0] word;
  logic [LANES-1:0][COMPLEX_W-1:0] rotated;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [BANK_DATA_W-1:0] data;
      data       = read_data[bank];
      word[bank] = data_half[bank] ? data[63:32] : data[31:0];
    end
  end

  // Lane l and drain sample s take bank (base + l) and (row + s) mod 4
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rotated[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++)
        rotated[lane] = rotated[lane] | (word[bank] & {COMPLEX_W{lane_rotation[(bank - lane) & 3]}});
    end
  end

  always_comb begin
    drain_data = '0;
    for (int sample = 0; sample < BANKS; sample++)
      for (int bank = 0; bank < BANKS; bank++)
        drain_data[16*sample +: 16] = drain_data[16*sample +: 16] | (16'(word[bank]) & {16{data_rotation[(bank - sample) & 3]}});
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_data[lane] = rotated[lane]
                      | (store_samples[lane] & {COMPLEX_W{source_store}})
                      | (tap_samples[lane] & {COMPLEX_W{source_taps}});
  end

  // ==========================================================================
  // Write network
  // ==========================================================================

  logic capture;
  logic gated_clk;

  assign capture = result_valid & advance & write_banks;

  // --------------------------------------------------------------------------
  // Stage 1: slots of the lanes' results
  // --------------------------------------------------------------------------

  logic                              slot_valid;
  logic [1:0]                        slot_base;
  logic [LANES-1:0][7:0]             result_slot;
  logic [LANES-1:0][COMPLEX_W-1:0]   slot_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_valid <= 1'b0;
    else
      slot_valid <= capture;
  end

  lce_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (capture | slot_valid),
    .test_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    slot_base <= result_line[1:0] + result_index[1:0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_rows)
        result_slot[lane] <= slot(result_line | 5'(lane), result_index, parity);
      else
        result_slot[lane] <= slot(result_index, result_line | 5'(lane), parity);
      slot_data[lane] <= result_data[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: rotation onto the banks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]                  bank_used;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_address;
  logic [BANKS-1:0]                  bank_half;
  logic [BANKS-1:0][COMPLEX_W-1:0]   bank_word;
  logic [BANKS-1:0]                  write_half;
  logic [BANKS-1:0][COMPLEX_W-1:0]   write_word;

  // Bank b takes lane (b - base) mod 4, if there is such a lane
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [1:0] lane;
      lane                                  = 2'(bank) - slot_base;
      bank_used[bank]                       = 3'(lane) < 3'(LANES);
      {bank_address[bank], bank_half[bank]} = result_slot[lane[LANE_BITS-1:0]];
      bank_word[bank]                       = slot_data[lane[LANE_BITS-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_enable <= '0;
    else
      write_enable <= bank_used & {BANKS{slot_valid}};
  end

  always_ff @(posedge gated_clk) begin
    write_address <= bank_address;
    write_half    <= bank_half;
    write_word    <= bank_word;
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_data[bank] = {2{write_word[bank]}};
      write_mask[bank] = {{COMPLEX_W{write_half[bank]}}, {COMPLEX_W{!write_half[bank]}}};
    end
  end

endmodule
