# ============================================================================
# layer_rc.tcl  Layer parasitics for estimates and drop analysis
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry only the supply mesh. The platform gives them no
# resistance, which stops the flow's drop analysis (PSM-0021), so the
# values of the extraction rules are set here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
