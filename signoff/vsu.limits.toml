# vsu.limits.toml: sign-off limits of the visibility sorter partition

kind  = "block"
kit   = "asap7"
cells = 100000                 # ceiling: twice the first estimate of 50,000; 80,679 at synthesis

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer        = "M7"        # M8 and M9 carry the top's grid
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128   = 3.0
macro_mw.fakeram7_64x256   = 3.0
macro_mw.fakeram7_256x32   = 1.0
macro_mw.fakeregfile_32x46 = 1.0

# Clocks

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.952         # 1.05 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0          # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

# Port budgets

[[timing.port]]
name      = "sp_*"             # west, splat intake
modes     = ["func"]
input_ns  = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "dp_*"             # north, opaque depth
modes     = ["func"]
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "bl_*"             # east, blender output
modes     = ["func"]
input_ns  = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "cfg_*"            # south, register port on cfg_clk
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Throughput

[[goal]]
figure = "bench_pair_rate_pct"   # pairs per 100 cycles, scaled to 8 lanes
min    = 95

# Outline

[[goal]]
figure = "die_area_um2"          # the 50% starting-utilization outline of the netlist of f0d8c62,
max    = 37360                   # 242.352 x 153.360 um = 37,167 um2, with 0.5% for grid rounding
