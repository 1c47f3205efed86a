# Lane partition, hardened once and placed eight times at the top
include = "signoff/jtx_lane.limits.toml"
design = "designs/jtx_lane.json"
patience = 3

# The lane's single constraint set, the same in all eight placements
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.050, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "text_*"
modes = ["func"]
input_ns = [-0.050, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.050, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

[[timing.port]]
name = "text_*"
modes = ["shift"]
input_ns = [-0.050, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

[files]
synth = "build/jtx_lane/synth.v"
odb = "build/jtx_lane/final.odb"
gds = "build/jtx_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jtx_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jtx_lane.shift.sdc"]

# SRAM macro, simulated with the overwrite model
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by placement after synthesis"

# Activity for power: the lane workload
[power]
workload = "test=workload,seed=1"
