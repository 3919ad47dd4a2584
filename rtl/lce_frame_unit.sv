// ============================================================================
// lce_frame_unit.sv  Input stream, entry products and frame store writes
// ============================================================================

module lce_frame_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] in_tdata,
  input  logic         in_tvalid,
  input  logic         in_tuser,
  input  logic         in_tlast,
  output logic         in_tready,

  output logic         desc_valid,
  output logic [127:0] desc_projection,
  output logic [15:0]  desc_decay,
  output logic [9:0]   desc_count,
  input  logic         desc_ready,
  input  logic         desc_accept,

  output logic         fs_write,
  output logic [7:0]   fs_write_address,
  output logic [63:0]  fs_write_data,
  input  logic         store_busy,

  input  logic         half_free,
  output logic         half_done,
  output logic [7:0]   half_max_exponent,
  output logic         half_flagged,
  output logic [7:0]   half_beats,
  output logic         half_first,
  output logic         half_last,
  output logic         half_ring,

  output logic         err_taps,
  output logic         err_reserved,
  output logic         err_desc_last,
  output logic         err_nonfinite
);

  localparam int MULTIPLY_LATENCY = 3;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [129:0] head;
  logic         head_valid;
  logic         head_take;
  logic         head_user;
  logic         head_last;
  logic [127:0] head_data;
  logic         input_hold;

  lce_skid_buffer #(
    .WIDTH (130)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   ({in_tuser, in_tlast, in_tdata}),
    .in_valid  (in_tvalid),
    .in_ready  (in_tready),
    .hold      (input_hold),
    .out_data  (head),
    .out_valid (head_valid),
    .out_ready (head_take)
  );

  assign head_user = head[129];
  assign head_last = head[128];
  assign head_data = head[127:0];

  // ==========================================================================
  // Descriptor pair
  // ==========================================================================

  logic       second_beat;
  logic       first_taken;
  logic       accepted;
  logic [9:0] taps;
  logic       taps_invalid;
  logic       advance;

  assign taps         = head_data[25:16];
  assign taps_invalid = taps == 10'd0 || taps > 10'd512;
  assign first_taken  = head_valid & head_user & !second_beat;
  assign accepted     = desc_valid & desc_accept;

  assign head_take = head_user ? !second_beat | desc_accept : advance;

  assign desc_valid = head_valid & head_user & second_beat;
  assign desc_decay = head_data[15:0];

  always_comb begin
    if (taps == 10'd0)
      desc_count = 10'd1;
    else if (taps > 10'd512)
      desc_count = 10'd512;
    else
      desc_count = taps;
  end

  always_ff @(posedge clk) begin
    if (first_taken)
      desc_projection <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat   <= 1'b0;
      err_taps      <= 1'b0;
      err_reserved  <= 1'b0;
      err_desc_last <= 1'b0;
    end else begin
      if (first_taken | accepted)
        second_beat <= !second_beat;
      err_taps      <= accepted & taps_invalid;
      err_reserved  <= accepted & head_data[127:26] != 102'd0;
      err_desc_last <= (first_taken | accepted) & head_last;
    end
  end

  // --------------------------------------------------------------------------
  // Beat 1 admission
  // --------------------------------------------------------------------------

  logic       input_push;
  logic       pair_open;
  logic       pair_open_next;
  logic       awaiting;
  logic       awaiting_next;
  logic [1:0] accept_settle;
  logic       admit;

  // Beat 1 of a pair is taken only while desc_ready says the pair would be
  // accepted. in_tuser joins in_tvalid in this handshake logic, because
  // in_tready must already be low in the cycle after beat 0. desc_ready is
  // ignored until two cycles after an acceptance, while it may still show
  // the generator idle, and while an earlier beat 1 waits for acceptance.
  assign input_push     = in_tvalid & in_tready;
  assign pair_open_next = pair_open ^ (input_push & in_tuser);
  assign awaiting_next  = !accepted & (awaiting | (input_push & in_tuser & pair_open));
  assign admit          = desc_ready & !accepted & accept_settle == 2'b00 & !awaiting_next;
  assign input_hold     = pair_open_next & !admit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_open     <= 1'b0;
      awaiting      <= 1'b0;
      accept_settle <= 2'b00;
    end else begin
      pair_open     <= pair_open_next;
      awaiting      <= awaiting_next;
      accept_settle <= {accept_settle[0], accepted};
    end
  end

  // ==========================================================================
  // Sample beats
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic [7:0] address;
    logic       half_end;
    logic       channel_first;
    logic       channel_last;
  } tag_t;

  logic [6:0] beat_count;
  logic       ring_half;
  logic       channel_start;
  logic       half_end;
  logic       sample_taken;
  tag_t       taken_tag;

  assign sample_taken = head_valid & !head_user & advance;
  assign half_end     = beat_count == 7'd127 || head_last;

  assign taken_tag.valid         = sample_taken;
  assign taken_tag.address       = {ring_half, beat_count};
  assign taken_tag.half_end      = half_end;
  assign taken_tag.channel_first = channel_start;
  assign taken_tag.channel_last  = head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count    <= 7'd0;
      ring_half     <= 1'b0;
      channel_start <= 1'b1;
    end else if (sample_taken) begin
      beat_count <= half_end ? 7'd0 : beat_count + 7'd1;
      if (half_end) begin
        ring_half     <= !ring_half;
        channel_start <= head_last;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Product pipeline
  // --------------------------------------------------------------------------

  logic gated_clk;

  lce_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (advance | !rst_n),
    .test_en   (scan_en),
    .gated_clk (gated_clk)
  );

  logic [63:0] products;

  for (genvar s = 0; s < 4; s++) begin : multiplier
    lce_bf16_mul u_mul (
      .clk     (gated_clk),
      .enable  (1'b1),
      .a       (head_data[16*s +: 16]),
      .b       (head_data[64+16*s +: 16]),
      .product (products[16*s +: 16])
    );
  end

  function automatic logic [7:0] finite_exponent(input logic [7:0] exponent);
    return exponent == 8'hFF ? 8'h00 : exponent;
  endfunction

  function automatic logic [7:0] larger(input logic [7:0] x, input logic [7:0] y);
    return x > y ? x : y;
  endfunction

  logic [7:0] pair_low;
  logic [7:0] pair_high;
  logic       nonfinite;

  assign pair_low  = larger(finite_exponent(products[14:7]), finite_exponent(products[30:23]));
  assign pair_high = larger(finite_exponent(products[46:39]), finite_exponent(products[62:55]));
  assign nonfinite = products[14:7] == 8'hFF || products[30:23] == 8'hFF
                  || products[46:39] == 8'hFF || products[62:55] == 8'hFF;

  tag_t [MULTIPLY_LATENCY-1:0] multiply_tag;
  tag_t                        product_tag;
  tag_t                        write_tag;
  logic [7:0]                  beat_low;
  logic [7:0]                  beat_high;
  logic                        beat_flagged;

  assign product_tag = multiply_tag[MULTIPLY_LATENCY-1];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < MULTIPLY_LATENCY; stage++)
        multiply_tag[stage] <= '0;
      write_tag <= '0;
    end else begin
      multiply_tag[0] <= taken_tag;
      for (int stage = 1; stage < MULTIPLY_LATENCY; stage++)
        multiply_tag[stage] <= multiply_tag[stage-1];
      write_tag <= product_tag;
    end
  end

  always_ff @(posedge gated_clk) begin
    fs_write_data <= products;
    beat_low      <= pair_low;
    beat_high     <= pair_high;
    beat_flagged  <= nonfinite;
  end

  // --------------------------------------------------------------------------
  // Frame store write
  // --------------------------------------------------------------------------

  logic [2:0] settle;
  logic       write_first;
  logic       write_fire;

  // A new half waits two cycles after half_done so that half_free already
  // reflects the half record just sent.
  assign write_first = write_tag.address[6:0] == 7'd0;
  assign write_fire  = write_tag.valid & !store_busy & (!write_first | (half_free & settle == 3'b000));
  assign advance     = !write_tag.valid | write_fire;

  assign fs_write         = write_fire;
  assign fs_write_address = write_tag.address;

  // ==========================================================================
  // Half records
  // ==========================================================================

  logic [7:0] running_low;
  logic [7:0] running_high;

  // The half maximum is kept as two running maxima, one compare a stage, and
  // merged in the cycle after the last write.
  always_ff @(posedge clk) begin
    if (write_fire) begin
      running_low  <= write_first ? beat_low : larger(running_low, beat_low);
      running_high <= write_first ? beat_high : larger(running_high, beat_high);
      half_flagged <= write_first ? beat_flagged : half_flagged | beat_flagged;
      half_beats   <= {1'b0, write_tag.address[6:0]} + 8'd1;
      half_first   <= write_tag.channel_first;
      half_last    <= write_tag.channel_last;
      half_ring    <= write_tag.address[7];
    end
    if (settle[0])
      half_max_exponent <= larger(running_low, running_high);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle        <= 3'b000;
      err_nonfinite <= 1'b0;
    end else begin
      settle        <= {settle[1:0], write_fire & write_tag.half_end};
      err_nonfinite <= write_fire & beat_flagged;
    end
  end

  assign half_done = settle[1];

endmodule
