// ============================================================================
// lce_sequencer.sv  Pass, frame and channel control
// ============================================================================

module lce_sequencer
  import lce_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Descriptors and filter generator
  input  logic                              desc_valid,
  output logic                              desc_ready,
  output logic                              desc_accept,
  output logic                              generator_bank,
  input  logic                              generator_busy,
  input  logic                              generator_done,
  input  logic [14:0]                       generator_peak,
  input  logic                              generator_negative,

  // Half records from the frame unit
  input  logic                              half_done,
  input  logic [7:0]                        half_max_exponent,
  input  logic                              half_flagged,
  input  logic [7:0]                        half_beats,
  input  logic                              half_first,
  input  logic                              half_last,
  input  logic                              half_ring,
  output logic                              half_free,
  output logic                              store_busy,

  // Pass pipeline
  output logic                              advance,
  output logic [4:0]                        read_line,
  output logic [4:0]                        read_position,
  output logic                              bank_read,
  output logic                              read_rows,
  output logic                              parity,
  output logic                              store_read,
  output logic [FRAME_ADDR_W-1:0]           store_address,
  output logic                              store_zero,
  output logic [7:0]                        frame_exponent,
  output logic                              tap_read,

  // Lane inputs and settings
  output logic                              source_banks,
  output logic                              source_store,
  output logic                              source_taps,
  output logic                              lane_valid,
  output logic                              lane_first,
  output logic [4:0]                        lane_line,
  output logic                              inverse,
  output logic [1:0]                        mult_mode,
  output logic signed [4:0]                 lane_shift,
  output logic                              peak_clear,
  input  logic [LANES-1:0][14:0]            peaks,
  input  logic [LANES-1:0]                  peak_negatives,

  // Lane results
  input  logic                              result_valid,
  output logic [9-LANE_BITS:0]              result_sequence,
  output logic                              write_banks,
  output logic                              write_rows,
  output logic                              write_bins,

  // Spectrum banks
  output logic                              filter_bank,
  output logic                              spectrum_bank,
  output logic                              weight_read,
  output logic [9-LANE_BITS:0]              weight_sequence,
  output logic [3:0]                        weight_shift,

  // Drain of the kept half
  output logic                              drain_start,
  output logic signed [9:0]                 drain_exponent,
  output logic [7:0]                        drain_beats,
  output logic                              drain_last,
  output logic                              drain_flagged,
  output logic                              drain_parity,
  input  logic                              drain_busy,
  input  logic [5:0]                        drained_rows,

  // Status
  input  logic                              channel_done,
  output logic                              filter_ready,
  output logic                              channel_active
);

  localparam int GROUP_W    = 5 - LANE_BITS;
  localparam int STEP_W     = 10 - LANE_BITS;
  localparam int LAST_GROUP = POINTS / LANES - 1;

  // Read issue to lane input, per source
  localparam int BANK_LATENCY  = 2;
  localparam int TAP_LATENCY   = 3;
  localparam int STORE_LATENCY = 5;

  // Spectrum read issue to the lanes' weight ports
  localparam int WEIGHT_LATENCY = 4;
  localparam int WEIGHT_LEAD    = LANE_KERNEL_LATENCY + BANK_LATENCY - WEIGHT_LATENCY;

  localparam logic [1:0] MODE_NONE    = 2'd0;
  localparam logic [1:0] MODE_TWIDDLE = 2'd1;
  localparam logic [1:0] MODE_WEIGHT  = 2'd2;

  // Output exponent of a frame before its shifts: E - 141 + 4 * 5 + 15 - 10
  localparam logic signed [9:0] FRAME_OFFSET  = -10'sd116;

  // Spectrum exponent before its shifts: -15 + 2 * 5
  localparam logic signed [6:0] FILTER_OFFSET = -7'sd5;

  // Taps are brought to [2**14, 2**15) before the filter transform's pass 1
  localparam logic [3:0]        TAP_TARGET    = 4'd14;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    FLUSH,
    TURN,
    DONE
  } phase_t;

  typedef struct packed {
    logic [7:0] max_exponent;
    logic       flagged;
    logic [7:0] beats;
    logic       first;
    logic       last;
    logic       ring;
  } half_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic [4:0] line;
  } band_t;

  // ==========================================================================
  // Transform and pass state
  // ==========================================================================

  phase_t                phase;
  logic                  filter;
  logic [1:0]            pass;
  logic [STEP_W-1:0]     step;
  logic [GROUP_W-1:0]    group;
  logic [4:0]            position;
  logic                  reading;
  logic                  read_last;
  logic                  result_last;
  logic                  last_pass;
  logic                  finished;
  logic                  start_filter;
  logic                  start_frame;
  logic                  start;
  logic                  turned;
  logic                  need_filter;
  logic                  current_bank;
  logic [1:0]            taps_ready;
  logic [1:0]            queued;
  half_t                 head;

  assign group    = step[STEP_W-1:5];
  assign position = step[4:0];
  assign reading  = phase == READ;
  assign finished = phase == DONE;

  assign read_last   = step == '1;
  assign result_last = result_sequence == '1;
  assign last_pass   = filter ? pass == 2'd1 : pass == 2'd3;

  // A transform starts from idle or as the one before finishes, and a filter
  // transform is always followed by a frame.
  assign start_filter = (phase == IDLE | finished & !filter) & need_filter & taps_ready[filter_bank];
  assign start_frame  = (phase == IDLE | finished) & !(need_filter & !(finished & filter)) & queued[0];
  assign start        = start_filter | start_frame;

  // Pass settings
  assign source_store = !filter & pass == 2'd0;
  assign source_taps  = filter & pass == 2'd0;
  assign source_banks = pass != 2'd0;
  assign read_rows    = pass == 2'd1 | pass == 2'd2;
  assign write_banks  = !(filter & pass == 2'd1);
  assign write_rows   = !filter & (pass == 2'd1 | pass == 2'd2);
  assign write_bins   = filter & pass == 2'd1;
  assign inverse      = !filter & pass[1];

  always_comb begin
    case (pass)
      2'd0:    mult_mode = MODE_TWIDDLE;
      2'd1:    mult_mode = filter ? MODE_NONE : MODE_WEIGHT;
      2'd2:    mult_mode = MODE_TWIDDLE;
      default: mult_mode = MODE_NONE;
    endcase
  end

  // Stage A of every read path
  assign read_line     = 5'(group) << LANE_BITS;
  assign read_position = position;
  assign bank_read     = reading & source_banks;
  assign store_read    = reading & source_store;
  assign tap_read      = reading & source_taps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase  <= IDLE;
      filter <= 1'b0;
      pass   <= 2'd0;
      step   <= '0;
      parity <= 1'b0;
    end else begin
      case (phase)
        IDLE, DONE: begin
          pass <= 2'd0;
          if (start) begin
            phase  <= READ;
            filter <= start_filter;
            parity <= !parity;
          end else begin
            phase <= IDLE;
          end
        end
        READ: begin
          if (advance) begin
            step <= step + 1'b1;
            if (read_last)
              phase <= FLUSH;
          end
        end
        FLUSH: begin
          if (result_valid & advance & result_last)
            phase <= TURN;
        end
        default: begin
          if (last_pass) begin
            phase <= DONE;
          end else begin
            phase <= READ;
            pass  <= pass + 2'd1;
          end
        end
      endcase
    end
  end

  // Lane results of the pass, in the order they leave the lanes
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_sequence <= '0;
    else if (phase == TURN | start)
      result_sequence <= '0;
    else if (result_valid & advance)
      result_sequence <= result_sequence + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turned     <= 1'b0;
      peak_clear <= 1'b0;
    end else begin
      turned     <= phase == TURN & !last_pass;
      peak_clear <= start | (phase == TURN & !last_pass);
    end
  end

  // ==========================================================================
  // Drain hold
  // ==========================================================================

  // Pass 1 writes column n into the slots of row n of the frame before, so a
  // column group may start only once the drain has read those rows. The check
  // is made for the next group during the current one, and the last sample of
  // a group arms the hold a cycle ahead, which keeps advance two gates from
  // the flops that drive it.
  logic              drain_waiting;
  logic [5:0]        rows_ready;
  logic signed [6:0] rows_needed;
  logic              permit;
  logic              armed;

  assign rows_ready  = drain_waiting ? 6'd0 : drained_rows;
  assign rows_needed = 7'(({2'b00, group} + 7'd2) << LANE_BITS) - 7'sd16;

  always_ff @(posedge clk) begin
    if (!rst_n)
      permit <= 1'b0;
    else
      permit <= rows_needed <= 7'sd0 || $signed({1'b0, rows_ready}) >= rows_needed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b0;
    else if (advance)
      armed <= reading & pass == 2'd0 & position == 5'd30 & group != GROUP_W'(LAST_GROUP);
  end

  assign advance = phase != IDLE & !(armed & !permit);

  // ==========================================================================
  // Lane side band
  // ==========================================================================

  // The side band follows stage A by the latency of the pass's source
  band_t                     issue;
  band_t [STORE_LATENCY-1:0] band;
  band_t                     lane_band;

  assign issue.valid = reading;
  assign issue.first = reading & position == 5'd0;
  assign issue.line  = read_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STORE_LATENCY; stage++)
        band[stage] <= '0;
    end else if (advance) begin
      band[0] <= issue;
      for (int stage = 1; stage < STORE_LATENCY; stage++)
        band[stage] <= band[stage-1];
    end
  end

  always_comb begin
    if (source_store)
      lane_band = band[STORE_LATENCY-1];
    else if (source_taps)
      lane_band = band[TAP_LATENCY-1];
    else
      lane_band = band[BANK_LATENCY-1];
  end

  assign lane_valid = lane_band.valid;
  assign lane_first = lane_band.first;
  assign lane_line  = lane_band.line;

  // ==========================================================================
  // Normalizing shifts and exponents
  // ==========================================================================

  logic [14:0]       peak_any;
  logic              negative_any;
  logic [3:0]        peak_top;
  logic [3:0]        target;
  logic [1:0][3:0]   spectrum_shift;
  logic [1:0][6:0]   spectrum_exponent;
  logic signed [9:0] exponent;
  logic signed [6:0] filter_exponent;
  logic              frame_begin;

  // The highest set bit of any lane's peak is that of the largest peak
  always_comb begin
    peak_any = '0;
    for (int lane = 0; lane < LANES; lane++)
      peak_any = peak_any | peaks[lane];
  end

  assign negative_any = |peak_negatives;

  always_comb begin
    peak_top = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++)
      if (peak_any[bit_index])
        peak_top = 4'(bit_index);
  end

  // Stored bins keep one bit less headroom than the passes
  assign target = write_bins ? 4'd14 : 4'd13;

  // A shift brings the largest magnitude to [2^target, 2^(target+1)). A block
  // whose largest magnitude is 0 holds only 0 and -1: a -1 is shifted by
  // target + 1 to -2^(target+1), and a block of zeros is not shifted
  // (Cagayan-LCE Specification, section 3.6).

  // Normalizing shift of the taps in each spare bank, set as the generator
  // finishes them
  logic [3:0]      generator_top;
  logic [1:0][3:0] tap_shift;

  always_comb begin
    generator_top = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++)
      if (generator_peak[bit_index])
        generator_top = 4'(bit_index);
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++)
      if (generator_done & generator_bank == 1'(bank))
        tap_shift[bank] <= generator_peak != '0 ? TAP_TARGET - generator_top :
                           generator_negative ? TAP_TARGET + 4'd1 : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_shift <= 5'sd0;
    else if (start)
      lane_shift <= start_filter ? $signed({1'b0, tap_shift[filter_bank]}) : 5'sd0;
    else if (phase == TURN)
      lane_shift <= peak_any != '0 ? $signed({1'b0, target} - {1'b0, peak_top}) :
                    negative_any   ? $signed({1'b0, target + 4'd1}) : 5'sd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_begin <= 1'b0;
    else
      frame_begin <= start_frame;
  end

  always_ff @(posedge clk) begin
    if (frame_begin)
      exponent <= $signed({2'b00, frame_exponent}) + FRAME_OFFSET + 10'($signed(spectrum_exponent[current_bank]));
    else if (turned & !filter)
      exponent <= exponent - 10'(lane_shift);
  end

  always_ff @(posedge clk) begin
    if (start_filter)
      filter_exponent <= FILTER_OFFSET - 7'(tap_shift[filter_bank]);
    else if (turned & filter)
      filter_exponent <= filter_exponent - 7'(lane_shift);
  end

  // ==========================================================================
  // Half records
  // ==========================================================================

  half_t [1:0] queue;
  half_t       arriving;
  logic        push;
  logic        pop;
  logic [7:0]  frame_beats;
  logic        frame_first;
  logic        frame_last;
  logic        frame_ring;
  logic [7:0]  retained_exponent;
  logic        retained_flagged;
  logic        frame_flagged;

  assign arriving.max_exponent = half_max_exponent;
  assign arriving.flagged      = half_flagged;
  assign arriving.beats        = half_beats;
  assign arriving.first        = half_first;
  assign arriving.last         = half_last;
  assign arriving.ring         = half_ring;

  assign head = queue[0];
  assign push = half_done;
  assign pop  = start_frame;

  // Two entries, since the frame unit runs at most one half ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 2'b00;
    end else begin
      case ({push, pop})
        2'b10:   queued <= {queued[0], 1'b1};
        2'b01:   queued <= {1'b0, queued[1]};
        default: queued <= queued;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      queue[0] <= queued[1] ? queue[1] : arriving;
    else if (push & !queued[0])
      queue[0] <= arriving;
    if (push & (pop ? !queued[1] : queued[0]))
      queue[1] <= arriving;
  end

  // Frame in transform, and the summary of its retained half
  always_ff @(posedge clk) begin
    if (pop) begin
      frame_beats       <= head.beats;
      frame_first       <= head.first;
      frame_last        <= head.last;
      frame_ring        <= head.ring;
      retained_exponent <= head.max_exponent;
      retained_flagged  <= head.flagged;
      frame_flagged     <= head.flagged | (!head.first & retained_flagged);
      if (head.first | head.max_exponent > retained_exponent)
        frame_exponent <= head.max_exponent;
      else
        frame_exponent <= retained_exponent;
    end
  end

  // --------------------------------------------------------------------------
  // Frame store ring
  // --------------------------------------------------------------------------

  // A ring half is free once no frame reads it any more: after pass 1 of the
  // frame that retains it, or of its own frame if it ended a channel.
  logic       write_ring;
  logic [1:0] ring_busy;
  logic       store_release;

  assign store_release = source_store & phase == FLUSH & store_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ring <= 1'b0;
      ring_busy  <= 2'b00;
    end else begin
      if (half_done)
        write_ring <= !half_ring;
      for (int ring = 0; ring < 2; ring++) begin
        if (half_done & half_ring == 1'(ring))
          ring_busy[ring] <= 1'b1;
        else if (store_release & ((!frame_first & frame_ring != 1'(ring)) | (frame_last & frame_ring == 1'(ring))))
          ring_busy[ring] <= 1'b0;
      end
    end
  end

  assign half_free = !ring_busy[write_ring];

  // The frame unit holds its writes while pass 1 owns the store
  always_ff @(posedge clk) begin
    if (!rst_n)
      store_busy <= 1'b0;
    else if (start_frame)
      store_busy <= 1'b1;
    else if (store_release)
      store_busy <= 1'b0;
  end

  // Rows 0..15 come from the retained half, rows 16..31 from the new half
  logic [6:0] store_beat;

  assign store_beat    = {position[3:0], read_line[4:2]};
  assign store_address = {position[4] ? frame_ring : !frame_ring, store_beat};
  assign store_zero    = position[4] ? {1'b0, store_beat} >= frame_beats : frame_first;

  // ==========================================================================
  // Channels and spectrum banks
  // ==========================================================================

  logic       accept_bank;
  logic [1:0] spectrum_free;
  logic [1:0] channels;

  // The generator raises busy the cycle after its start
  assign desc_ready = !generator_busy & spectrum_free[accept_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_accept    <= 1'b0;
      generator_bank <= 1'b0;
      accept_bank    <= 1'b0;
    end else begin
      desc_accept <= desc_valid & desc_ready & !desc_accept;
      if (desc_accept) begin
        generator_bank <= accept_bank;
        accept_bank    <= !accept_bank;
      end
    end
  end

  // A channel's bank is free for the pair after next once the channel's last
  // frame has finished pass 2, the last read of its bins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spectrum_free <= 2'b11;
      taps_ready    <= 2'b00;
      need_filter   <= 1'b1;
      filter_bank   <= 1'b0;
      current_bank  <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (desc_accept & accept_bank == 1'(bank))
          spectrum_free[bank] <= 1'b0;
        else if (phase == TURN & !filter & pass == 2'd1 & frame_last & current_bank == 1'(bank))
          spectrum_free[bank] <= 1'b1;
        if (generator_done & generator_bank == 1'(bank))
          taps_ready[bank] <= 1'b1;
        else if (start_filter & filter_bank == 1'(bank))
          taps_ready[bank] <= 1'b0;
      end
      if (start_frame & head.last)
        need_filter <= 1'b1;
      else if (finished & filter)
        need_filter <= 1'b0;
      if (finished & filter) begin
        filter_bank  <= !filter_bank;
        current_bank <= filter_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finished & filter) begin
      spectrum_shift[filter_bank]    <= 4'(lane_shift);
      spectrum_exponent[filter_bank] <= filter_exponent - 7'(lane_shift);
    end
  end

  assign spectrum_bank = source_taps ? filter_bank : current_bank;
  assign weight_shift  = spectrum_shift[current_bank];
  assign filter_ready  = |taps_ready;

  // Channels from their filter transform to their last output beat
  always_ff @(posedge clk) begin
    if (!rst_n)
      channels <= 2'd0;
    else
      channels <= channels + 2'(start_filter) - 2'(channel_done);
  end

  assign channel_active = channels != 2'd0;

  // --------------------------------------------------------------------------
  // Bin reads of pass 2
  // --------------------------------------------------------------------------

  // Bin m reaches the lanes' weight ports LANE_KERNEL_LATENCY advancing cycles
  // after sample m reaches their inputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_read     <= 1'b0;
      weight_sequence <= '0;
    end else if (advance) begin
      if (reading & !filter & pass == 2'd1 & step == STEP_W'(WEIGHT_LEAD - 1)) begin
        weight_read     <= 1'b1;
        weight_sequence <= '0;
      end else if (weight_read) begin
        weight_sequence <= weight_sequence + 1'b1;
        if (weight_sequence == '1)
          weight_read <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Drain commands
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (finished & !filter) begin
      drain_exponent <= exponent;
      drain_beats    <= frame_last ? frame_beats : 8'd128;
      drain_last     <= frame_last;
      drain_flagged  <= frame_flagged;
      drain_parity   <= parity;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_waiting <= 1'b0;
      drain_start   <= 1'b0;
    end else begin
      drain_start <= drain_waiting & !drain_busy & !drain_start;
      if (finished & !filter)
        drain_waiting <= 1'b1;
      else if (drain_start)
        drain_waiting <= 1'b0;
    end
  end

endmodule
