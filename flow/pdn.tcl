# ============================================================================
# pdn.tcl  Power grid with an M8 and M9 mesh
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

# With twice these pitches the static drop of the placed design at the slow
# corner came to 3.6% of the supply, against a limit of 2%. With these it
# came to 1.2%.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.52  -spacing 2.0   -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.52  -spacing 2.0   -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The M5 to M8 stacks are held to six rows of cuts, so their M6 pads stay
# under the 640 nm width limit of M6, and their V6 cuts are spread for the
# V6 spacing rule. At a strap width of 1.52 um and this pitch the M8 to
# M9 array comes out in whole 40 nm cuts, as the V8 width rule wants.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the whole macro. Denser M5
# straps over each macro pick them up and reach the M8 mesh above.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} \
    -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6 -max_columns 2
