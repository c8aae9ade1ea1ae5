# ----------------------------------------------------------------------------
# vsu.toml : sign-off configuration of revision A
# ----------------------------------------------------------------------------

include = "signoff/vsu.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/vsu/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/vsu/base/6_final.odb"
gds   = "build/flow/results/asap7/vsu/base/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/vsu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsu_shift.sdc"]

# Macros

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/mem/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/mem/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/mem/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/mem/fakeregfile_32x46.sv"]

# Scan

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan"

# Port budgets beyond the specification's

# Scan ports in functional mode at half the period, the cfg chain on cfg_clk, and the
# clocks and resets with the locked driver; every port in shift mode at 3.0 ns.
[[timing.port]]
name      = "scan_in[15]"
modes     = ["func"]
input_ns  = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_out[15]"
modes     = ["func"]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.476]
output_ns = [0.0, 0.476]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "core_*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Power

[power]
workload = "test=workload"
