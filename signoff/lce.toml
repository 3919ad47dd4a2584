# ============================================================================
# lce.toml  Sign-off configuration of the lce block
# ============================================================================

include = "signoff/lce.limits.toml"
design  = "design.json"

# The final database is the swap-only ECO's. The routed ECO's result is
# judged with -D eco=lce_eco_route.
[vars]
eco = "lce_eco"

[files]
synth = "build/flow/results/lce/1_synth.v"
odb   = "build/flow/results/$eco/6_final.odb"
gds   = "build/flow/results/$eco/6_final.gds"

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

# Release 1.1 target of the project, not a limit of the specification: the
# logic power 5 % below release 1.0.1's 42.0 mW beside the SRAMs' 58.5 mW
[[goal]]
figure = "power_mw"
max    = 98.4

# ----------------------------------------------------------------------------
# Crossings between clk and cfg_clk, and the reset pins
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport_front.request", "u_regfile.acknowledge"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regport_front.command_write", "u_regport_front.command_address", "u_regport_front.command_data"]
to     = ["u_regfile.access_write", "u_regfile.access_address", "u_regfile.access_data"]
reason = "held command of the register port, loaded in clk when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.read_data"]
to     = ["u_regport_front.cfg_rdata"]
reason = "read data held by the register file, loaded in cfg_clk when the synchronized acknowledge rises"

# In shift every flop takes its scan input, so the register port's
# synchronizers carry nothing across. The shift constraints clock the flops
# behind the register file's gates, which puts them in the search of that
# mode.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["u_regport_front.request", "u_regfile.acknowledge"]
reason = "scan shift: every flop takes its scan input, and the functional crossings of the register port are idle"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage", "u_regport_front.u_core_reset_sync.first_stage"]
reason = "core reset pin, synchronized in clk with asynchronous assertion and in cfg_clk on both edges"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset.first_stage", "u_cfg_reset.second_stage"]
reason = "configuration reset pin, synchronized in cfg_clk with asynchronous assertion"

# ----------------------------------------------------------------------------
# Hand-off views, committed and rebuilt by make views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/lce.lef"
built     = "build/views/lce.lef"

[[rebuilt]]
committed = "views/lce_*.lib"
built     = "build/views/lce_*.lib"

[[rebuilt]]
committed = "views/lce_*.sdc"
built     = "build/views/lce_*.sdc"
