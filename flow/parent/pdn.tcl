# ============================================================================
# pdn.tcl  Parent grid on M8 and M9 over the block supply
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.52 -spacing 2.0   -pitch 10.8 -offset 5.4

# M9 repeats the block's own straps (width, gap and pitch) from the same
# offset, so with the block on a whole pitch every parent strap lies on a
# block supply pin of its own net. pdn_bridge.tcl joins them across it.
add_pdn_stripe -grid core -layer M9 -width 1.52 -spacing 2.0   -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
