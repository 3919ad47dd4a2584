# ============================================================================
# stitch_copy.tcl  Stitch a copy of a placed database
# ============================================================================

read_db $::env(SCAN_PLACED)
source $::env(LCE_ROOT)/flow/scan_stitch.tcl
write_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
