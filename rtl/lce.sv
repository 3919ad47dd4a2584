// ============================================================================
// lce.sv  Cagayan-LCE long-convolution engine, top level
// ============================================================================

module lce
  import lce_pkg::*;
(
  // Clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,

  // Input stream
  input  logic [IN_W-1:0]        in_tdata,
  input  logic                   in_tvalid,
  input  logic                   in_tuser,
  input  logic                   in_tlast,
  output logic                   in_tready,

  // Gate stream
  input  logic [X2_W-1:0]        x2_tdata,
  input  logic                   x2_tvalid,
  input  logic                   x2_tlast,
  output logic                   x2_tready,

  // Output stream
  output logic [OUT_W-1:0]       out_tdata,
  output logic                   out_tvalid,
  output logic                   out_tlast,
  input  logic                   out_tready,

  // Register port
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [CFG_ADDR_W-1:0]  cfg_addr,
  input  logic [CFG_DATA_W-1:0]  cfg_wdata,
  output logic                   cfg_ack,
  output logic [CFG_DATA_W-1:0]  cfg_rdata,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic cfg_reset_n;

  lce_reset_sync u_core_reset (
    .clk           (clk),
    .test_mode     (test_mode),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_rst_n)
  );

  lce_reset_sync u_cfg_reset (
    .clk           (cfg_clk),
    .test_mode     (test_mode),
    .async_reset_n (cfg_rst_n),
    .sync_reset_n  (cfg_reset_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic                  request;
  logic                  command_write;
  logic [CFG_ADDR_W-1:0] command_address;
  logic [CFG_DATA_W-1:0] command_data;
  logic                  acknowledge;
  logic [CFG_DATA_W-1:0] read_data;
  logic [639:0]          hidden_weights;
  logic                  generator_busy;
  logic                  filter_ready;
  logic                  channel_active;
  logic                  drain_busy;
  logic [5:0]            error_event;
  logic                  channel_done;
  logic                  frame_done;

  // rst_n is synchronized again inside the front end
  lce_regport_front u_regport_front (
    .cfg_clk         (cfg_clk),
    .cfg_reset_n     (cfg_reset_n),
    .core_reset_n    (rst_n),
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
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  lce_regfile u_regfile (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .command_write   (command_write),
    .command_address (command_address),
    .command_data    (command_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .generator_busy  (generator_busy),
    .spectrum_ready  (filter_ready),
    .channel_active  (channel_active),
    .drain_active    (drain_busy),
    .error_event     (error_event),
    .channel_done    (channel_done),
    .frame_done      (frame_done),
    .hidden_weights  (hidden_weights)
  );

  // ==========================================================================
  // Frame unit and frame store
  // ==========================================================================

  logic                    frame_in_tready;
  logic                    desc_valid;
  logic                    desc_ready;
  logic [127:0]            desc_projection;
  logic [15:0]             desc_decay;
  logic [9:0]              desc_count;
  logic                    desc_accept;
  logic                    fs_write;
  logic [FRAME_ADDR_W-1:0] fs_write_address;
  logic [63:0]             fs_write_data;
  logic                    store_busy;
  logic                    half_free;
  logic                    half_done;
  logic [7:0]              half_max_exponent;
  logic                    half_flagged;
  logic [7:0]              half_beats;
  logic                    half_first;
  logic                    half_last;
  logic                    half_ring;
  logic                    err_taps;
  logic                    err_reserved;
  logic                    err_desc_last;
  logic                    err_nonfinite;

  lce_frame_unit u_frame_unit (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .in_tdata          (in_tdata),
    .in_tvalid         (in_tvalid),
    .in_tuser          (in_tuser),
    .in_tlast          (in_tlast),
    .in_tready         (frame_in_tready),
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

  assign in_tready = frame_in_tready & core_rst_n;

  logic                    advance;
  logic                    store_read;
  logic [FRAME_ADDR_W-1:0] store_address;
  logic                    store_zero;
  logic [7:0]              frame_exponent;
  logic [4:0]              read_line;
  logic [4:0]              read_position;
  logic                    store_read_enable;
  logic                    store_write_enable;
  logic [FRAME_ADDR_W-1:0] store_port_address;
  logic [63:0]             store_write_data;
  logic [63:0]             store_read_data;

  logic [LANES-1:0][COMPLEX_W-1:0] store_samples;

  lce_store_port u_store_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .advance          (advance),
    .store_busy       (store_busy),
    .store_read       (store_read),
    .store_address    (store_address),
    .store_zero       (store_zero),
    .sample_column    (read_line[1:0]),
    .frame_exponent   (frame_exponent),
    .samples          (store_samples),
    .fs_write         (fs_write),
    .fs_write_address (fs_write_address),
    .fs_write_data    (fs_write_data),
    .read_enable      (store_read_enable),
    .write_enable     (store_write_enable),
    .address          (store_port_address),
    .write_data       (store_write_data),
    .read_data        (store_read_data)
  );

  lce_sram_frame u_frame_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (store_read_enable),
    .write_enable (store_write_enable),
    .address      (store_port_address),
    .write_data   (store_write_data),
    .read_data    (store_read_data)
  );

  // ==========================================================================
  // Filter generator and spectrum banks
  // ==========================================================================

  logic                        generator_bank;
  logic                        generator_done;
  logic [14:0]                 generator_peak;
  logic                        generator_negative;
  logic                        tap_write;
  logic [5:0]                  tap_address;
  logic [SPECTRUM_DATA_W-1:0]  tap_data;

  lce_generator u_generator (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hidden_weights (hidden_weights),
    .start          (desc_accept),
    .projection     (desc_projection),
    .decay          (desc_decay),
    .count          (desc_count),
    .busy           (generator_busy),
    .done           (generator_done),
    .tap_peak       (generator_peak),
    .tap_negative   (generator_negative),
    .tap_write      (tap_write),
    .tap_address    (tap_address),
    .tap_data       (tap_data)
  );

  logic                                  filter_bank;
  logic                                  spectrum_bank;
  logic                                  tap_read;
  logic                                  write_bins;
  logic                                  weight_read;
  logic [9-LANE_BITS:0]                  weight_sequence;
  logic [9-LANE_BITS:0]                  result_sequence;
  logic [3:0]                            weight_shift;
  logic [LANES-1:0][COMPLEX_W-1:0]       tap_samples;
  logic [LANES-1:0][COMPLEX_W-1:0]       weights;
  logic [LANES-1:0][COMPLEX_W-1:0]       result_data;
  logic                                  result_valid;
  logic [1:0]                            spectrum_read_enable;
  logic [1:0]                            spectrum_write_enable;
  logic [1:0][SPECTRUM_ADDR_W-1:0]       spectrum_address;
  logic [1:0][SPECTRUM_DATA_W-1:0]       spectrum_write_data;
  logic [1:0][SPECTRUM_DATA_W-1:0]       spectrum_read_data;

  lce_spectrum_path u_spectrum_path (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .advance         (advance),
    .tap_write       (tap_write),
    .tap_address     (tap_address),
    .tap_data        (tap_data),
    .generator_bank  (generator_bank),
    .filter_bank     (filter_bank),
    .tap_read        (tap_read),
    .read_line       (read_line),
    .read_position   (read_position),
    .tap_samples     (tap_samples),
    .write_bins      (write_bins),
    .result_valid    (result_valid),
    .result_sequence (result_sequence),
    .result_data     (result_data),
    .spectrum_bank   (spectrum_bank),
    .weight_read     (weight_read),
    .weight_sequence (weight_sequence),
    .weight_shift    (weight_shift),
    .weights         (weights),
    .read_enable     (spectrum_read_enable),
    .write_enable    (spectrum_write_enable),
    .address         (spectrum_address),
    .write_data      (spectrum_write_data),
    .read_data       (spectrum_read_data)
  );

  lce_sram_spectrum u_spectrum0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (spectrum_read_enable[0]),
    .write_enable (spectrum_write_enable[0]),
    .address      (spectrum_address[0]),
    .write_data   (spectrum_write_data[0]),
    .read_data    (spectrum_read_data[0])
  );

  lce_sram_spectrum u_spectrum1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (spectrum_read_enable[1]),
    .write_enable (spectrum_write_enable[1]),
    .address      (spectrum_address[1]),
    .write_data   (spectrum_write_data[1]),
    .read_data    (spectrum_read_data[1])
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                      bank_read;
  logic                      read_rows;
  logic                      parity;
  logic                      source_banks;
  logic                      source_store;
  logic                      source_taps;
  logic                      lane_valid;
  logic                      lane_first;
  logic [4:0]                lane_line;
  logic                      inverse;
  logic [1:0]                mult_mode;
  logic signed [4:0]         lane_shift;
  logic                      peak_clear;
  logic [LANES-1:0][14:0]    peaks;
  logic [LANES-1:0]          peak_negatives;
  logic                      write_banks;
  logic                      write_rows;
  logic                      drain_start;
  logic signed [9:0]         drain_exponent;
  logic [7:0]                drain_beats;
  logic                      drain_last;
  logic                      drain_flagged;
  logic                      drain_parity;
  logic [5:0]                drained_rows;

  lce_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_accept       (desc_accept),
    .generator_bank    (generator_bank),
    .generator_busy    (generator_busy),
    .generator_done    (generator_done),
    .generator_peak    (generator_peak),
    .generator_negative(generator_negative),
    .half_done         (half_done),
    .half_max_exponent (half_max_exponent),
    .half_flagged      (half_flagged),
    .half_beats        (half_beats),
    .half_first        (half_first),
    .half_last         (half_last),
    .half_ring         (half_ring),
    .half_free         (half_free),
    .store_busy        (store_busy),
    .advance           (advance),
    .read_line         (read_line),
    .read_position     (read_position),
    .bank_read         (bank_read),
    .read_rows         (read_rows),
    .parity            (parity),
    .store_read        (store_read),
    .store_address     (store_address),
    .store_zero        (store_zero),
    .frame_exponent    (frame_exponent),
    .tap_read          (tap_read),
    .source_banks      (source_banks),
    .source_store      (source_store),
    .source_taps       (source_taps),
    .lane_valid        (lane_valid),
    .lane_first        (lane_first),
    .lane_line         (lane_line),
    .inverse           (inverse),
    .mult_mode         (mult_mode),
    .lane_shift        (lane_shift),
    .peak_clear        (peak_clear),
    .peaks             (peaks),
    .peak_negatives    (peak_negatives),
    .result_valid      (result_valid),
    .result_sequence   (result_sequence),
    .write_banks       (write_banks),
    .write_rows        (write_rows),
    .write_bins        (write_bins),
    .filter_bank       (filter_bank),
    .spectrum_bank     (spectrum_bank),
    .weight_read       (weight_read),
    .weight_sequence   (weight_sequence),
    .weight_shift      (weight_shift),
    .drain_start       (drain_start),
    .drain_exponent    (drain_exponent),
    .drain_beats       (drain_beats),
    .drain_last        (drain_last),
    .drain_flagged     (drain_flagged),
    .drain_parity      (drain_parity),
    .drain_busy        (drain_busy),
    .drained_rows      (drained_rows),
    .channel_done      (channel_done),
    .filter_ready      (filter_ready),
    .channel_active    (channel_active)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0][COMPLEX_W-1:0] lane_data;
  logic [LANES-1:0]                lane_result_valid;
  logic [LANES-1:0][4:0]           lane_result_line;
  logic [LANES-1:0][4:0]           lane_result_index;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    lce_lane u_lane (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .advance    (advance),
      .in_valid   (lane_valid),
      .in_first   (lane_first),
      .in_line    (lane_line | 5'(lane)),
      .in_data    (lane_data[lane]),
      .inverse    (inverse),
      .mult_mode  (mult_mode),
      .shift      (lane_shift),
      .weight     (weights[lane]),
      .out_valid  (lane_result_valid[lane]),
      .out_line   (lane_result_line[lane]),
      .out_index  (lane_result_index[lane]),
      .out_data   (result_data[lane]),
      .peak_clear (peak_clear),
      .peak       (peaks[lane]),
      .peak_negative (peak_negatives[lane])
    );
  end

  // The lanes run in lockstep, so lane 0 speaks for all of them
  assign result_valid = lane_result_valid[0];

  // ==========================================================================
  // Transpose network and banks
  // ==========================================================================

  logic [63:0]                           drain_data;
  logic                                  drain_read;
  logic [4:0]                            drain_row;
  logic [2:0]                            drain_quad;
  logic [BANKS-1:0]                      bank_read_enable;
  logic [BANKS-1:0][BANK_ADDR_W-1:0]     bank_read_address;
  logic [BANKS-1:0][BANK_DATA_W-1:0]     bank_read_data;
  logic [BANKS-1:0]                      bank_write_enable;
  logic [BANKS-1:0][BANK_ADDR_W-1:0]     bank_write_address;
  logic [BANKS-1:0][BANK_DATA_W-1:0]     bank_write_data;
  logic [BANKS-1:0][BANK_DATA_W-1:0]     bank_write_mask;

  lce_network u_network (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .bank_read     (bank_read),
    .read_line     (read_line),
    .read_position (read_position),
    .read_rows     (read_rows),
    .parity        (parity),
    .drain_read    (drain_read),
    .drain_row     (drain_row),
    .drain_quad    (drain_quad),
    .drain_parity  (drain_parity),
    .drain_data    (drain_data),
    .source_banks  (source_banks),
    .source_store  (source_store),
    .source_taps   (source_taps),
    .store_samples (store_samples),
    .tap_samples   (tap_samples),
    .lane_data     (lane_data),
    .result_valid  (result_valid),
    .result_line   (lane_result_line[0]),
    .result_index  (lane_result_index[0]),
    .result_data   (result_data),
    .write_banks   (write_banks),
    .write_rows    (write_rows),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .write_mask    (bank_write_mask)
  );

  lce_sram_bank u_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .write_mask    (bank_write_mask[0])
  );

  lce_sram_bank u_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .write_mask    (bank_write_mask[1])
  );

  lce_sram_bank u_bank2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address[2]),
    .read_data     (bank_read_data[2]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2]),
    .write_mask    (bank_write_mask[2])
  );

  lce_sram_bank u_bank3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address[3]),
    .read_data     (bank_read_data[3]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3]),
    .write_mask    (bank_write_mask[3])
  );

  // ==========================================================================
  // Output unit
  // ==========================================================================

  logic output_x2_tready;
  logic output_tvalid;
  logic err_overflow;
  logic err_x2_last;

  lce_output_unit u_output_unit (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .drain_start    (drain_start),
    .drain_exponent (drain_exponent),
    .drain_beats    (drain_beats),
    .drain_last     (drain_last),
    .drain_flagged  (drain_flagged),
    .drain_busy     (drain_busy),
    .drain_read     (drain_read),
    .drain_row      (drain_row),
    .drain_quad     (drain_quad),
    .drain_data     (drain_data),
    .drained_rows   (drained_rows),
    .x2_tdata       (x2_tdata),
    .x2_tvalid      (x2_tvalid),
    .x2_tlast       (x2_tlast),
    .x2_tready      (output_x2_tready),
    .out_tdata      (out_tdata),
    .out_tvalid     (output_tvalid),
    .out_tlast      (out_tlast),
    .out_tready     (out_tready),
    .err_overflow   (err_overflow),
    .err_x2_last    (err_x2_last),
    .frame_done     (frame_done),
    .channel_done   (channel_done)
  );

  assign x2_tready  = output_x2_tready & core_rst_n;
  assign out_tvalid = output_tvalid & core_rst_n;

  assign error_event = {err_overflow, err_nonfinite, err_x2_last, err_desc_last, err_reserved, err_taps};

endmodule
