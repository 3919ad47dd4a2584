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

# SPEF reads a node NAME:N as pin N of instance NAME, so a net named after
# an instance (the SRAM clock buffers' nets) loses its parasitics there.
# Such a net gets the suffix _net.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts "eco_start: net $name renamed ${name}_net"
    }
}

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
