# ============================================================================
# synth_lane.tcl  Lane-alone synthesis for a cell count estimate
# ============================================================================

yosys -import

set threshold [expr {[info exists ::env(LANE_VT)] ? $::env(LANE_VT) : "RVT"}]
set tag       [string index $threshold 0]
set build_dir build/unit_lane/synth_$threshold

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner of one threshold. The clock gate's cell is regular-threshold
# in the RTL, so its library is read in every case.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sources {}
foreach group {AO OA SIMPLE INVBUF SEQ} {
  lappend sources {*}[glob $library_dir/asap7sc7p5t_${group}_${threshold}_SS_*]
}
if {$threshold ne "RVT"} {
  lappend sources {*}[glob $library_dir/asap7sc7p5t_SEQ_RVT_SS_*]
}

file mkdir $build_dir/lib
set libraries {}
foreach source $sources {
  set target $build_dir/lib/[file tail [string map {.gz {}} $source]]
  if {[file extension $source] eq ".gz"} {
    exec gzip -dc $source > $target
  } else {
    file copy -force $source $target
  }
  lappend libraries $target
}
set sequential [lindex [lsearch -all -inline $libraries *_SEQ_${threshold}_*] 0]

foreach library $libraries {
  read_liberty -lib $library
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

read_slang --top lce_lane \
  rtl/lce_pkg.sv \
  rtl/lce_quarter_rom.sv \
  rtl/lce_twiddle.sv \
  rtl/lce_cmul.sv \
  rtl/lce_kernel_stage.sv \
  rtl/lce_kernel_w8.sv \
  rtl/lce_kernel.sv \
  rtl/lce_clock_gate.sv \
  rtl/lce_lane.sv

synth -flatten -top lce_lane \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Flops keep their register names for the timing report
splitnets
yosys rename -wire t:*DFF*

# The kit's list, and the flops without a scan twin as in the block flow
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
              -dont_use DFFHQx4_ASAP7_75t_* -dont_use DFFLQx4_ASAP7_75t_*}
dfflibmap -liberty $sequential {*}$dont_use

set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}

# Delay-driven mapping, then buffering and sizing. The kit flow's speed
# script ignores the delay target and leaves ripple carries in the adders.
# ABC's own delay estimate runs low, so the target sits well below the
# 600 ps stage budget that the timing report is read against.
set budget [expr {[info exists ::env(LANE_BUDGET)] ? $::env(LANE_BUDGET) : 350}]
set script $build_dir/abc.script
set handle [open $script w]
puts $handle "strash; dch; map -D $budget"
puts $handle "buffer -p -c; upsize -D $budget -c; dnsize -D $budget -c"
close $handle

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_${tag}"
puts $handle "set_load 3.898"
close $handle

abc -script $script -constr $constraints {*}$liberty_args {*}$dont_use

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_${tag} H \
  -locell TIELOx1_ASAP7_75t_${tag} L
opt_clean -purge
tee -o $build_dir/stat.txt stat {*}$liberty_args
write_verilog -noattr $build_dir/lce_lane.v
