// ============================================================================
// lce_sram_frame.sv  Frame store, 256 x 64 single-port SRAM
// ============================================================================

module lce_sram_frame
  import lce_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            read_enable,
  input  logic                            write_enable,
  input  logic [FRAME_ADDR_W-1:0]         address,
  input  logic [BEAT_SAMPLES*BF16_W-1:0]  write_data,
  output logic [BEAT_SAMPLES*BF16_W-1:0]  read_data
);

  logic chip_enable;
  logic macro_write_enable;

  // Macro idle during scan shift
  assign chip_enable        = (read_enable | write_enable) & ~scan_en;
  assign macro_write_enable = write_enable & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (macro_write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
