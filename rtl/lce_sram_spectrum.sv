// ============================================================================
// lce_sram_spectrum.sv  Spectrum bank, 256 x 128 single-port SRAM
// ============================================================================

module lce_sram_spectrum
  import lce_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       read_enable,
  input  logic                       write_enable,
  input  logic [SPECTRUM_ADDR_W-1:0] address,
  input  logic [SPECTRUM_DATA_W-1:0] write_data,
  output logic [SPECTRUM_DATA_W-1:0] read_data
);

  logic chip_enable;
  logic macro_write_enable;

  // Macro idle during scan shift
  assign chip_enable        = (read_enable | write_enable) & ~scan_en;
  assign macro_write_enable = write_enable & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (macro_write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
