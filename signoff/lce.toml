# ============================================================================
# lce.toml  Sign-off configuration of the lce block
# ============================================================================

include = "signoff/lce.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/lce/1_synth.v"
odb   = "build/flow/results/lce/6_final.odb"
gds   = "build/flow/results/lce/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lce_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and their behavioural models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan, inserted after placement
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chains are stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
