# ============================================================================
# parent_power.tcl  Supply connection of the trial parent and its block
# ============================================================================
#
# Run by scripts/parent_checks.sh with LCE_PARENT_DB set. check_power_grid
# fails on any shape or instance pin that the grid does not reach, the
# block's M9 supply pins included.

proc fail {text} {
    puts "parent_power: FAIL $text"
    exit 1
}

foreach name {LCE_ROOT PLATFORM_DIR LCE_PARENT_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file isfile $::env(LCE_PARENT_DB)]} {
    fail "$::env(LCE_PARENT_DB) does not exist"
}

# One cell library gives the session its units, which the layer values need
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_db $::env(LCE_PARENT_DB)
source $::env(LCE_ROOT)/flow/layer_rc.tcl

set block [ord::get_db_block]
set lce   [$block findInst u_lce]
if {$lce eq "NULL"} {
    fail "no instance u_lce"
}

set failed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no net $net_name"
    }
    set iterm [$lce findITerm $net_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        puts "parent_power: FAIL u_lce/$net_name is not on net $net_name"
        set failed 1
        continue
    }
    if {[catch {check_power_grid -net $net_name} message]} {
        puts "parent_power: FAIL $net_name $message"
        set failed 1
    } else {
        puts "parent_power: PASS $net_name connected, u_lce/$net_name included"
    }
}
exit $failed
