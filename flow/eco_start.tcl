# ============================================================================
# eco_start.tcl  Starting database and parasitics of the timing ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block   [ord::get_db_block]
set eco_dir $::env(LCE_ECO_RESULTS)
file mkdir $eco_dir

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# The clock-tree step names its nets itself; a net that bears the name of an
# instance stops the ECO here, before extraction would drop its parasitics.
source $::env(LCE_ROOT)/flow/name_check.tcl
lce_check_net_names eco_start

# The database is written before extraction, which reorders the wires
write_db $eco_dir/7_0_start.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_dir/7_0_start.sdc

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/7_0_start.spef
puts "eco_start: $eco_dir/7_0_start.odb and its SPEF written"
