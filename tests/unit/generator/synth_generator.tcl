# ============================================================================
# synth_generator.tcl  Generator-alone synthesis for a cell count estimate
# ============================================================================

yosys -import

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set build_dir   build/unit_generator/synth
set rtl_dir     [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

file mkdir $build_dir/lib
set libraries {}
foreach pattern {*_AO_RVT_SS_* *_OA_RVT_SS_* *_SIMPLE_RVT_SS_* *_INVBUF_RVT_SS_* *_SEQ_RVT_SS_*} {
  foreach source [glob $library_dir/$pattern] {
    set target $build_dir/lib/[file rootname [file tail $source]]
    if {[file extension $source] eq ".gz"} {
      exec gzip -dc $source > $target
    } else {
      file copy -force $source $target.lib
      set target $target.lib
    }
    lappend libraries $target
  }
}
set sequential [lindex $libraries end]

foreach library $libraries {
  read_liberty -lib -ignore_miss_func $library
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

read_slang --top lce_generator \
  $rtl_dir/lce_quarter_rom.sv \
  $rtl_dir/lce_sine.sv \
  $rtl_dir/lce_mac.sv \
  $rtl_dir/lce_window.sv \
  $rtl_dir/lce_clock_gate.sv \
  $rtl_dir/lce_generator.sv

synth -flatten -top lce_generator \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

yosys rename -wire -suffix _reg {t:$_*DFF*}

# Only flops with a scan twin, as in the block flow
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
              -dont_use DFFHQx4_* -dont_use DFFLQx4_* -dont_use DFFASRHQNx1_*}
dfflibmap -liberty $sequential {*}$dont_use

set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}

# Delay-driven mapping, then buffering and sizing. The kit flow's speed
# script ignores the delay target and leaves ripple carries in the adders.
set budget [expr {[info exists ::env(GENERATOR_BUDGET)] ? $::env(GENERATOR_BUDGET) : 350}]
set script $build_dir/abc.script
set handle [open $script w]
puts $handle "strash; dch; map -D $budget"
puts $handle "buffer -p -c; upsize -D $budget -c; dnsize -D $budget -c"
close $handle

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle

abc -script $script -constr $constraints {*}$liberty_args {*}$dont_use

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
tee -o $build_dir/stat.txt stat {*}$liberty_args
write_verilog -noattr $build_dir/lce_generator.v
