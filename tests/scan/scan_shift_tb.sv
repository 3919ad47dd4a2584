// ============================================================================
// scan_shift_tb.sv  Shift bench for the stitched lce netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 9,
  parameter int CYCLES = 1
);

  // Ports of lce
  logic              clk        = 1'b0;
  logic              rst_n      = 1'b1;
  logic              cfg_clk    = 1'b0;
  logic              cfg_rst_n  = 1'b1;
  logic [127:0]      in_tdata   = '0;
  logic              in_tvalid  = 1'b0;
  logic              in_tuser   = 1'b0;
  logic              in_tlast   = 1'b0;
  logic              in_tready;
  logic [63:0]       x2_tdata   = '0;
  logic              x2_tvalid  = 1'b0;
  logic              x2_tlast   = 1'b0;
  logic              x2_tready;
  logic [63:0]       out_tdata;
  logic              out_tvalid;
  logic              out_tlast;
  logic              out_tready = 1'b0;
  logic              cfg_req    = 1'b0;
  logic              cfg_write  = 1'b0;
  logic [15:0]       cfg_addr   = '0;
  logic [31:0]       cfg_wdata  = '0;
  logic              cfg_ack;
  logic [31:0]       cfg_rdata;
  logic              scan_en    = 1'b1;
  logic              test_mode  = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  logic [CHAINS-1:0] scan_out;

  lce u_lce (.*);

  // Stimulus and record
  logic [CHAINS-1:0] stimulus [CYCLES];
  string             stimulus_file;
  string             observed_file;
  int                observed;

  // Both clocks at 100 MHz. scan_out is sampled just before each rising
  // edge, so sample t holds the chains after t shifts.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)) begin
      $fatal(1, "scan_shift_tb: +stimulus= and +observed= are required");
    end
    $readmemh(stimulus_file, stimulus);
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", observed_file);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      scan_in = stimulus[cycle];
      #3;
      $fdisplay(observed, "%h", scan_out);
      #1;
      clk     = 1'b1;
      cfg_clk = 1'b1;
      #5;
      clk     = 1'b0;
      cfg_clk = 1'b0;
    end

    $fclose(observed);
    $finish;
  end

endmodule
