# ============================================================================
# synth_unit.tcl  Quick ASAP7 slow-corner synthesis of one unit
# ============================================================================

yosys -import

set top      $::env(TOP)
set sources  $::env(SOURCES)
set library  $::env(LIBRARY_DIR)
set output   $::env(OUTPUT_DIR)

set liberty_files {}
foreach name {SIMPLE AO OA INVBUF SEQ} {
  lappend liberty_files $library/$name.lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

foreach file $liberty_files {
  read_liberty -lib $file
}
read_slang --top $top {*}$sources
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Han-Carlson prefix adders, one of the block flow's adder choices
synth -top $top -flatten -run :fine
techmap -map +/techmap.v -map +/choices/han-carlson.v
synth -top $top -flatten -run fine:
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Scan flops have no x4 twin and the clock gates are instantiated, so
# neither is left to the mapper.
dfflibmap -liberty $library/SEQ.lib -dont_use DFFHQx4* -dont_use ICG* -dont_use *DFFASRHQN* -dont_use DFFL*

set abc_liberty {}
foreach file $liberty_files {
  lappend abc_liberty -liberty $file
}

set constraints [open $output/$top.abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints

# The block flow's speed script by default, its area script on request
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
if {[info exists ::env(ABC_SCRIPT)]} {
  set abc_script $::env(ABC_SCRIPT)
}
abc -script $abc_script -constr $output/$top.abc.constr -D 1000 \
    {*}$abc_liberty -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use ICG* -dont_use SDF*
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

tee -o $output/$top.stat stat {*}$abc_liberty
write_verilog -noattr -noexpr $output/$top.v
