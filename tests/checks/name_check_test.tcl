# ============================================================================
# name_check_test.tcl  The net-name stop on a clean and on a broken database
# ============================================================================
#
#   openroad -no_init -no_splash -exit tests/checks/name_check_test.tcl
# with LCE_ROOT and LCE_DB (a database of the flow) set. The stop must pass
# on the database as built, and refuse it once a net is given the name of
# one of its instances, as the clock-tree step once did for the SRAM clock
# buffers.

source $::env(LCE_ROOT)/flow/name_check.tcl

if {![file exists $::env(LCE_DB)]} {
    puts "name_check_test: FAIL $::env(LCE_DB) does not exist"
    exit 1
}
read_db $::env(LCE_DB)
set block  [ord::get_db_block]
set failed 0

if {[catch {lce_check_net_names clean} message]} {
    puts "FAIL  the flow's database is refused: $message"
    incr failed
} else {
    puts "PASS  the flow's database is accepted"
}

# A new net named after the first standard cell of the block
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        break
    }
}
odb::dbNet_create $block [$inst getName]
if {[catch {lce_check_net_names broken} message] && [string match "*bear the name of an instance*" $message]} {
    puts "PASS  a net named [$inst getName] is refused: $message"
} else {
    puts "FAIL  a net named [$inst getName] is accepted"
    incr failed
}

if {$failed} {
    puts "name_check_test: $failed failed"
    exit 1
}
puts "name_check_test: all passed"
