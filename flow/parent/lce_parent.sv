// ============================================================================
// lce_parent.sv  Trial parent around one lce block
// ============================================================================

module lce_parent (
  // Clocks and resets
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_clk,
  input  logic       cfg_rst_n,

  // Harness
  input  logic       in_load,
  output logic       in_ready,
  input  logic       cfg_load,
  output logic       cfg_done,

  // Test
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  // ==========================================================================
  // Block ports
  // ==========================================================================

  logic [127:0] in_tdata;
  logic         in_tvalid;
  logic         in_tuser;
  logic         in_tlast;
  logic         in_tready;

  logic [63:0]  x2_tdata;
  logic         x2_tvalid;
  logic         x2_tlast;
  logic         x2_tready;

  logic [63:0]  out_tdata;
  logic         out_tvalid;
  logic         out_tlast;
  logic         out_tready;

  logic         cfg_req;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  // ==========================================================================
  // Input stream
  // ==========================================================================

  // Loaded serially, one stage a cycle, from in_load
  logic [130:0] in_stage;

  always_ff @(posedge clk) begin
    in_stage <= {in_stage[129:0], in_load};
    in_ready <= in_tready;
  end

  assign {in_tlast, in_tuser, in_tvalid, in_tdata} = in_stage;

  // ==========================================================================
  // Output stream returned as gate stream
  // ==========================================================================

  logic [65:0] gate_stage;

  always_ff @(posedge clk) begin
    gate_stage <= {out_tlast, out_tvalid, out_tdata};
    out_tready <= x2_tready;
  end

  assign {x2_tlast, x2_tvalid, x2_tdata} = gate_stage;

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Request, write and address are loaded serially from cfg_load, and the
  // read data is written back
  logic [17:0] cfg_stage;

  always_ff @(posedge cfg_clk) begin
    cfg_stage <= {cfg_stage[16:0], cfg_load};
    cfg_wdata <= cfg_rdata;
    cfg_done  <= cfg_ack;
  end

  assign {cfg_req, cfg_write, cfg_addr} = cfg_stage;

  // ==========================================================================
  // Block
  // ==========================================================================

  lce u_lce (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .in_tdata   (in_tdata),
    .in_tvalid  (in_tvalid),
    .in_tuser   (in_tuser),
    .in_tlast   (in_tlast),
    .in_tready  (in_tready),
    .x2_tdata   (x2_tdata),
    .x2_tvalid  (x2_tvalid),
    .x2_tlast   (x2_tlast),
    .x2_tready  (x2_tready),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tlast  (out_tlast),
    .out_tready (out_tready),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
