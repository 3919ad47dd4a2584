# ============================================================================
# lce.limits.toml  Cagayan-LCE sign-off limits from the specification
# ============================================================================

kind = "block"
kit  = "asap7"

# Twice the planned 52,000 placed cells, as a ceiling on synthesis
cells = 104000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power assumed for static IR drop
[power]
macro_mw.fakeram_256x64     = 4.0
macro_mw.fakeram_256x128    = 6.0
macro_mw.fakeregfile_128x64 = 3.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name      = "x2_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name      = "out_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8.0

# ----------------------------------------------------------------------------
# Port budgets, scan shift
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# A frame completes within 4,096/lanes + 224 cycles of the one before it
[[goal]]
figure = "frame_cycles_over_budget"
value  = "bench_frame_cycles - (4096 / bench_lanes + 224)"
max    = 0

# A channel switch adds one two-pass filter transform
[[goal]]
figure = "channel_switch_cycles_over_budget"
value  = "bench_channel_switch_cycles - (6144 / bench_lanes + 336)"
max    = 0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Frozen with the RTL: die 219.024 x 157.680 um (34,535.7 um2), rounded up
# to the whole square micron
[[goal]]
figure = "die_area_um2"
max    = 34536
