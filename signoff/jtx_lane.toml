# Lane partition, hardened once and placed eight times at the top
include = "signoff/jtx_lane.limits.toml"
design = "designs/jtx_lane.json"
patience = 3

[files]
synth = "build/jtx_lane/out/synth.v"
odb = "build/jtx_lane/out/final.odb"
gds = "build/jtx_lane/out/final.gds"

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
