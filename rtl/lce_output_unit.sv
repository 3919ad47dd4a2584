// ============================================================================
// lce_output_unit.sv  Drain, BF16 conversion, x2 gating and output stream
// ============================================================================

module lce_output_unit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              drain_start,
  input  logic signed [9:0] drain_exponent,
  input  logic [7:0]        drain_beats,
  input  logic              drain_last,
  input  logic              drain_flagged,
  output logic              drain_busy,

  output logic              drain_read,
  output logic [4:0]        drain_row,
  output logic [2:0]        drain_quad,
  input  logic [63:0]       drain_data,
  output logic [5:0]        drained_rows,

  input  logic [63:0]       x2_tdata,
  input  logic              x2_tvalid,
  input  logic              x2_tlast,
  output logic              x2_tready,

  output logic [63:0]       out_tdata,
  output logic              out_tvalid,
  output logic              out_tlast,
  input  logic              out_tready,

  output logic              err_overflow,
  output logic              err_x2_last,
  output logic              frame_done,
  output logic              channel_done
);

  localparam int DRAIN_LATENCY    = 2;
  localparam int RETURN_DEPTH     = DRAIN_LATENCY + 2;
  localparam int POINTER_W        = $clog2(RETURN_DEPTH);
  localparam int CONVERT_LATENCY  = 3;
  localparam int MULTIPLY_LATENCY = 3;

  // ==========================================================================
  // Frame command
  // ==========================================================================

  logic signed [9:0] exponent;
  logic [7:0]        beats;
  logic [7:0]        final_beat;
  logic              channel_last;
  logic              flagged;

  always_ff @(posedge clk) begin
    if (drain_start) begin
      exponent     <= drain_exponent;
      beats        <= drain_beats;
      final_beat   <= drain_beats - 8'd1;
      channel_last <= drain_last;
      flagged      <= drain_flagged;
    end
  end

  // ==========================================================================
  // Drain reads
  // ==========================================================================

  logic [7:0]               read_count;
  logic [POINTER_W:0]       reserved;
  logic [DRAIN_LATENCY-1:0] returning;
  logic                     issue;
  logic                     return_push;
  logic                     return_pop;

  // A read reserves a return entry, so output back-pressure stops the reads
  // and never drops data arriving from the banks.
  assign issue       = drain_busy && read_count != beats && (reserved != (POINTER_W + 1)'(RETURN_DEPTH) || return_pop);
  assign return_push = returning[DRAIN_LATENCY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_read <= 1'b0;
      read_count <= 8'd0;
      reserved   <= '0;
      returning  <= '0;
    end else begin
      drain_read <= issue;
      reserved   <= reserved + (POINTER_W + 1)'(issue) - (POINTER_W + 1)'(return_pop);
      returning  <= {returning[DRAIN_LATENCY-2:0], drain_read};
      if (drain_start)
        read_count <= 8'd0;
      else if (issue)
        read_count <= read_count + 8'd1;
    end
  end

  // Drains read rows 16 to 31, so bit 4 of the row is not registered.
  logic [3:0] drain_offset;

  always_ff @(posedge clk) begin
    if (issue) begin
      drain_offset <= read_count[6:3];
      drain_quad   <= read_count[2:0];
    end
  end

  assign drain_row = {1'b1, drain_offset};

  // --------------------------------------------------------------------------
  // Return buffer
  // --------------------------------------------------------------------------

  logic [63:0]          return_data [RETURN_DEPTH];
  logic [POINTER_W-1:0] return_write;
  logic [POINTER_W-1:0] return_read;
  logic [POINTER_W:0]   return_count;
  logic                 return_valid;
  logic [7:0]           returned;
  logic [7:0]           returned_next;

  assign return_valid  = return_count != '0;
  assign returned_next = returned + 8'd1;

  always_ff @(posedge clk) begin
    if (return_push)
      return_data[return_write] <= drain_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_write <= '0;
      return_read  <= '0;
      return_count <= '0;
    end else begin
      if (return_push)
        return_write <= return_write + 1'b1;
      if (return_pop)
        return_read <= return_read + 1'b1;
      return_count <= return_count + (POINTER_W + 1)'(return_push) - (POINTER_W + 1)'(return_pop);
    end
  end

  // Rows count as drained once their data is back, and a short frame
  // reports every row once its last beat is back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned     <= 8'd0;
      drained_rows <= 6'd16;
    end else if (drain_start) begin
      returned     <= 8'd0;
      drained_rows <= 6'd0;
    end else if (return_push) begin
      returned     <= returned_next;
      drained_rows <= returned_next == beats ? 6'd16 : {1'b0, returned_next[7:3]};
    end
  end

  // ==========================================================================
  // Conversion and gating pipeline
  // ==========================================================================

  typedef struct packed {
    logic valid;
    logic frame_end;
    logic channel_end;
  } tag_t;

  logic advance;
  logic gated_clk;

  lce_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (advance | !rst_n),
    .test_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign return_pop = advance & return_valid;

  // --------------------------------------------------------------------------
  // Beat tags
  // --------------------------------------------------------------------------

  logic [7:0] convert_count;
  tag_t       entering;

  assign entering.valid       = return_pop;
  assign entering.frame_end   = convert_count == final_beat;
  assign entering.channel_end = convert_count == final_beat && channel_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      convert_count <= 8'd0;
    else if (drain_start)
      convert_count <= 8'd0;
    else if (return_pop)
      convert_count <= convert_count + 8'd1;
  end

  tag_t [CONVERT_LATENCY-1:0]  convert_tag;
  tag_t [MULTIPLY_LATENCY-1:0] multiply_tag;
  tag_t                        converted_tag;
  tag_t                        product_tag;

  assign converted_tag = convert_tag[CONVERT_LATENCY-1];
  assign product_tag   = multiply_tag[MULTIPLY_LATENCY-1];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < CONVERT_LATENCY; stage++)
        convert_tag[stage] <= '0;
      for (int stage = 0; stage < MULTIPLY_LATENCY; stage++)
        multiply_tag[stage] <= '0;
    end else begin
      convert_tag[0] <= entering;
      for (int stage = 1; stage < CONVERT_LATENCY; stage++)
        convert_tag[stage] <= convert_tag[stage-1];
      multiply_tag[0] <= converted_tag;
      for (int stage = 1; stage < MULTIPLY_LATENCY; stage++)
        multiply_tag[stage] <= multiply_tag[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Conversion to BF16
  // --------------------------------------------------------------------------

  logic [63:0] converted;
  logic        overflow;

  lce_output_convert u_convert (
    .clk      (gated_clk),
    .enable   (1'b1),
    .exponent (exponent),
    .flagged  (flagged),
    .values   (return_data[return_read]),
    .words    (converted),
    .overflow (overflow)
  );

  // --------------------------------------------------------------------------
  // x2 gate
  // --------------------------------------------------------------------------

  logic [64:0] gate_head;
  logic        gate_valid;
  logic        gate_take;
  logic        gate_ready;

  lce_skid_buffer #(
    .WIDTH (65)
  ) u_x2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   ({x2_tlast, x2_tdata}),
    .in_valid  (x2_tvalid),
    .in_ready  (x2_tready),
    .hold      (1'b0),
    .out_data  (gate_head),
    .out_valid (gate_valid),
    .out_ready (gate_take)
  );

  assign gate_ready = !converted_tag.valid | gate_valid;
  assign gate_take  = advance & converted_tag.valid;

  logic [63:0] gated;

  for (genvar s = 0; s < 4; s++) begin : multiplier
    lce_bf16_mul u_mul (
      .clk     (gated_clk),
      .enable  (1'b1),
      .a       (gate_head[16*s +: 16]),
      .b       (converted[16*s +: 16]),
      .product (gated[16*s +: 16])
    );
  end

  // ==========================================================================
  // Output stream
  // ==========================================================================

  logic output_room;
  logic sent_frame_end;
  logic sent;

  // out_tlast goes in the top bit, the only bit of the head that is reset
  lce_skid_buffer #(
    .WIDTH     (66),
    .RESET_TOP (1'b1)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   ({product_tag.channel_end, product_tag.frame_end, gated}),
    .in_valid  (product_tag.valid & gate_ready),
    .in_ready  (output_room),
    .hold      (1'b0),
    .out_data  ({out_tlast, sent_frame_end, out_tdata}),
    .out_valid (out_tvalid),
    .out_ready (out_tready)
  );

  assign advance = output_room & gate_ready;
  assign sent    = out_tvalid & out_tready;

  // ==========================================================================
  // Status and pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy   <= 1'b0;
      frame_done   <= 1'b0;
      channel_done <= 1'b0;
      err_x2_last  <= 1'b0;
      err_overflow <= 1'b0;
    end else begin
      if (drain_start)
        drain_busy <= 1'b1;
      else if (sent & sent_frame_end)
        drain_busy <= 1'b0;
      frame_done   <= sent & sent_frame_end;
      channel_done <= sent & out_tlast;
      err_x2_last  <= gate_take & (gate_head[64] != converted_tag.channel_end);
      err_overflow <= gate_take & overflow;
    end
  end

endmodule
