# Top level: spine logic and eight jtx_lane partitions
include = "signoff/jtx_top.limits.toml"
design = "designs/jtx_top.json"
patience = 6

[files]
synth = "build/jtx_top/synth.v"
odb = "build/jtx_top/final.odb"
gds = "build/jtx_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jtx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jtx_top.shift.sdc"]

# Hardened lane partition
[[macro]]
name = "jtx_lane"
lef = "build/jtx_lane/views/jtx_lane.lef"
gds = "build/jtx_lane/final.gds"
lib = { slow = "build/jtx_lane/views/jtx_lane_slow.lib", typical = "build/jtx_lane/views/jtx_lane_typical.lib", fast = "build/jtx_lane/views/jtx_lane_fast.lib" }

# SRAM macro inside every lane, simulated with the overwrite model
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by placement after synthesis"

# Activity for power: the four-stream workload over its measurement window
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
