// ============================================================================
// lce_sram_bank.sv  Transpose bank, 128 x 64 register file with write mask
// ============================================================================

module lce_sram_bank
  import lce_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   read_enable,
  input  logic [BANK_ADDR_W-1:0] read_address,
  output logic [BANK_DATA_W-1:0] read_data,
  input  logic                   write_enable,
  input  logic [BANK_ADDR_W-1:0] write_address,
  input  logic [BANK_DATA_W-1:0] write_data,
  input  logic [BANK_DATA_W-1:0] write_mask
);

  logic macro_read_enable;
  logic macro_write_enable;

  // Macro idle during scan shift
  assign macro_read_enable  = read_enable & ~scan_en;
  assign macro_write_enable = write_enable & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
