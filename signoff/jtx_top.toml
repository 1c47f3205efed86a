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
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched by placement after synthesis; the RTL ties each lane's scan_in to 0, and the chains drive them from the spine's segments, which a lane reads only with scan_en = 1 (the lane's own equiv and rtl compare it with scan_en = 0 and its scan_in left free)"

# Reserved record bits
[[allow]]
what = "unread_input"
names = [
    "ingress0_data[133]", "ingress0_data[134]", "ingress0_data[135]", "ingress0_data[153]", "ingress0_data[154]", "ingress0_data[155]",
    "ingress0_data[156]", "ingress0_data[157]", "ingress0_data[158]", "ingress0_data[159]", "ingress0_data[160]", "ingress0_data[161]",
    "ingress0_data[162]", "ingress0_data[163]", "ingress0_data[164]", "ingress0_data[165]", "ingress0_data[166]", "ingress0_data[167]",
    "ingress0_data[168]", "ingress0_data[169]", "ingress0_data[170]", "ingress0_data[171]", "ingress0_data[172]", "ingress0_data[173]",
    "ingress0_data[174]", "ingress0_data[175]", "ingress0_data[176]", "ingress0_data[177]", "ingress0_data[178]", "ingress0_data[179]",
    "ingress0_data[180]", "ingress0_data[181]", "ingress0_data[182]", "ingress0_data[183]", "ingress0_data[184]", "ingress0_data[185]",
    "ingress0_data[186]", "ingress0_data[187]", "ingress0_data[188]", "ingress0_data[189]", "ingress0_data[190]", "ingress0_data[191]",
    "ingress0_data[192]", "ingress0_data[193]", "ingress0_data[194]", "ingress0_data[195]", "ingress0_data[196]", "ingress0_data[197]",
    "ingress0_data[198]", "ingress0_data[199]", "ingress0_data[200]", "ingress0_data[201]", "ingress0_data[202]", "ingress0_data[203]",
    "ingress0_data[204]", "ingress0_data[205]", "ingress0_data[206]", "ingress0_data[207]", "ingress0_data[208]", "ingress0_data[209]",
    "ingress0_data[210]", "ingress0_data[211]", "ingress0_data[212]", "ingress0_data[213]", "ingress0_data[214]", "ingress0_data[215]",
    "ingress0_data[216]", "ingress0_data[217]", "ingress0_data[218]", "ingress0_data[219]", "ingress0_data[220]", "ingress0_data[221]",
    "ingress0_data[222]", "ingress0_data[223]", "ingress0_data[224]", "ingress0_data[225]", "ingress0_data[226]", "ingress0_data[227]",
    "ingress0_data[228]", "ingress0_data[229]", "ingress0_data[230]", "ingress0_data[231]", "ingress0_data[232]", "ingress0_data[233]",
    "ingress0_data[234]", "ingress0_data[235]", "ingress0_data[236]", "ingress0_data[237]", "ingress0_data[238]", "ingress0_data[239]",
    "ingress0_data[240]", "ingress0_data[241]", "ingress0_data[242]", "ingress0_data[243]", "ingress0_data[244]", "ingress0_data[245]",
    "ingress0_data[246]", "ingress0_data[247]", "ingress0_data[248]", "ingress0_data[249]", "ingress0_data[250]", "ingress0_data[251]",
    "ingress0_data[252]", "ingress0_data[253]", "ingress0_data[254]", "ingress0_data[255]", "ingress1_data[133]", "ingress1_data[134]",
    "ingress1_data[135]", "ingress1_data[153]", "ingress1_data[154]", "ingress1_data[155]", "ingress1_data[156]", "ingress1_data[157]",
    "ingress1_data[158]", "ingress1_data[159]", "ingress1_data[160]", "ingress1_data[161]", "ingress1_data[162]", "ingress1_data[163]",
    "ingress1_data[164]", "ingress1_data[165]", "ingress1_data[166]", "ingress1_data[167]", "ingress1_data[168]", "ingress1_data[169]",
    "ingress1_data[170]", "ingress1_data[171]", "ingress1_data[172]", "ingress1_data[173]", "ingress1_data[174]", "ingress1_data[175]",
    "ingress1_data[176]", "ingress1_data[177]", "ingress1_data[178]", "ingress1_data[179]", "ingress1_data[180]", "ingress1_data[181]",
    "ingress1_data[182]", "ingress1_data[183]", "ingress1_data[184]", "ingress1_data[185]", "ingress1_data[186]", "ingress1_data[187]",
    "ingress1_data[188]", "ingress1_data[189]", "ingress1_data[190]", "ingress1_data[191]", "ingress1_data[192]", "ingress1_data[193]",
    "ingress1_data[194]", "ingress1_data[195]", "ingress1_data[196]", "ingress1_data[197]", "ingress1_data[198]", "ingress1_data[199]",
    "ingress1_data[200]", "ingress1_data[201]", "ingress1_data[202]", "ingress1_data[203]", "ingress1_data[204]", "ingress1_data[205]",
    "ingress1_data[206]", "ingress1_data[207]", "ingress1_data[208]", "ingress1_data[209]", "ingress1_data[210]", "ingress1_data[211]",
    "ingress1_data[212]", "ingress1_data[213]", "ingress1_data[214]", "ingress1_data[215]", "ingress1_data[216]", "ingress1_data[217]",
    "ingress1_data[218]", "ingress1_data[219]", "ingress1_data[220]", "ingress1_data[221]", "ingress1_data[222]", "ingress1_data[223]",
    "ingress1_data[224]", "ingress1_data[225]", "ingress1_data[226]", "ingress1_data[227]", "ingress1_data[228]", "ingress1_data[229]",
    "ingress1_data[230]", "ingress1_data[231]", "ingress1_data[232]", "ingress1_data[233]", "ingress1_data[234]", "ingress1_data[235]",
    "ingress1_data[236]", "ingress1_data[237]", "ingress1_data[238]", "ingress1_data[239]", "ingress1_data[240]", "ingress1_data[241]",
    "ingress1_data[242]", "ingress1_data[243]", "ingress1_data[244]", "ingress1_data[245]", "ingress1_data[246]", "ingress1_data[247]",
    "ingress1_data[248]", "ingress1_data[249]", "ingress1_data[250]", "ingress1_data[251]", "ingress1_data[252]", "ingress1_data[253]",
    "ingress1_data[254]", "ingress1_data[255]", "ingress2_data[133]", "ingress2_data[134]", "ingress2_data[135]", "ingress2_data[153]",
    "ingress2_data[154]", "ingress2_data[155]", "ingress2_data[156]", "ingress2_data[157]", "ingress2_data[158]", "ingress2_data[159]",
    "ingress2_data[160]", "ingress2_data[161]", "ingress2_data[162]", "ingress2_data[163]", "ingress2_data[164]", "ingress2_data[165]",
    "ingress2_data[166]", "ingress2_data[167]", "ingress2_data[168]", "ingress2_data[169]", "ingress2_data[170]", "ingress2_data[171]",
    "ingress2_data[172]", "ingress2_data[173]", "ingress2_data[174]", "ingress2_data[175]", "ingress2_data[176]", "ingress2_data[177]",
    "ingress2_data[178]", "ingress2_data[179]", "ingress2_data[180]", "ingress2_data[181]", "ingress2_data[182]", "ingress2_data[183]",
    "ingress2_data[184]", "ingress2_data[185]", "ingress2_data[186]", "ingress2_data[187]", "ingress2_data[188]", "ingress2_data[189]",
    "ingress2_data[190]", "ingress2_data[191]", "ingress2_data[192]", "ingress2_data[193]", "ingress2_data[194]", "ingress2_data[195]",
    "ingress2_data[196]", "ingress2_data[197]", "ingress2_data[198]", "ingress2_data[199]", "ingress2_data[200]", "ingress2_data[201]",
    "ingress2_data[202]", "ingress2_data[203]", "ingress2_data[204]", "ingress2_data[205]", "ingress2_data[206]", "ingress2_data[207]",
    "ingress2_data[208]", "ingress2_data[209]", "ingress2_data[210]", "ingress2_data[211]", "ingress2_data[212]", "ingress2_data[213]",
    "ingress2_data[214]", "ingress2_data[215]", "ingress2_data[216]", "ingress2_data[217]", "ingress2_data[218]", "ingress2_data[219]",
    "ingress2_data[220]", "ingress2_data[221]", "ingress2_data[222]", "ingress2_data[223]", "ingress2_data[224]", "ingress2_data[225]",
    "ingress2_data[226]", "ingress2_data[227]", "ingress2_data[228]", "ingress2_data[229]", "ingress2_data[230]", "ingress2_data[231]",
    "ingress2_data[232]", "ingress2_data[233]", "ingress2_data[234]", "ingress2_data[235]", "ingress2_data[236]", "ingress2_data[237]",
    "ingress2_data[238]", "ingress2_data[239]", "ingress2_data[240]", "ingress2_data[241]", "ingress2_data[242]", "ingress2_data[243]",
    "ingress2_data[244]", "ingress2_data[245]", "ingress2_data[246]", "ingress2_data[247]", "ingress2_data[248]", "ingress2_data[249]",
    "ingress2_data[250]", "ingress2_data[251]", "ingress2_data[252]", "ingress2_data[253]", "ingress2_data[254]", "ingress2_data[255]",
    "ingress3_data[133]", "ingress3_data[134]", "ingress3_data[135]", "ingress3_data[153]", "ingress3_data[154]", "ingress3_data[155]",
    "ingress3_data[156]", "ingress3_data[157]", "ingress3_data[158]", "ingress3_data[159]", "ingress3_data[160]", "ingress3_data[161]",
    "ingress3_data[162]", "ingress3_data[163]", "ingress3_data[164]", "ingress3_data[165]", "ingress3_data[166]", "ingress3_data[167]",
    "ingress3_data[168]", "ingress3_data[169]", "ingress3_data[170]", "ingress3_data[171]", "ingress3_data[172]", "ingress3_data[173]",
    "ingress3_data[174]", "ingress3_data[175]", "ingress3_data[176]", "ingress3_data[177]", "ingress3_data[178]", "ingress3_data[179]",
    "ingress3_data[180]", "ingress3_data[181]", "ingress3_data[182]", "ingress3_data[183]", "ingress3_data[184]", "ingress3_data[185]",
    "ingress3_data[186]", "ingress3_data[187]", "ingress3_data[188]", "ingress3_data[189]", "ingress3_data[190]", "ingress3_data[191]",
    "ingress3_data[192]", "ingress3_data[193]", "ingress3_data[194]", "ingress3_data[195]", "ingress3_data[196]", "ingress3_data[197]",
    "ingress3_data[198]", "ingress3_data[199]", "ingress3_data[200]", "ingress3_data[201]", "ingress3_data[202]", "ingress3_data[203]",
    "ingress3_data[204]", "ingress3_data[205]", "ingress3_data[206]", "ingress3_data[207]", "ingress3_data[208]", "ingress3_data[209]",
    "ingress3_data[210]", "ingress3_data[211]", "ingress3_data[212]", "ingress3_data[213]", "ingress3_data[214]", "ingress3_data[215]",
    "ingress3_data[216]", "ingress3_data[217]", "ingress3_data[218]", "ingress3_data[219]", "ingress3_data[220]", "ingress3_data[221]",
    "ingress3_data[222]", "ingress3_data[223]", "ingress3_data[224]", "ingress3_data[225]", "ingress3_data[226]", "ingress3_data[227]",
    "ingress3_data[228]", "ingress3_data[229]", "ingress3_data[230]", "ingress3_data[231]", "ingress3_data[232]", "ingress3_data[233]",
    "ingress3_data[234]", "ingress3_data[235]", "ingress3_data[236]", "ingress3_data[237]", "ingress3_data[238]", "ingress3_data[239]",
    "ingress3_data[240]", "ingress3_data[241]", "ingress3_data[242]", "ingress3_data[243]", "ingress3_data[244]", "ingress3_data[245]",
    "ingress3_data[246]", "ingress3_data[247]", "ingress3_data[248]", "ingress3_data[249]", "ingress3_data[250]", "ingress3_data[251]",
    "ingress3_data[252]", "ingress3_data[253]", "ingress3_data[254]", "ingress3_data[255]",
]
reason = "Bits 135 to 133 and 255 to 153 of every ingress record are reserved in the Froghopper-JTX interface (section Record layout). The source sends them as zero, and the stations pass records on to the lanes with these bits driven as zero (Froghopper-JTX specification, section Ingress and decode), so nothing in the block reads them."

# Activity for power: the four-stream workload over its measurement window
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# Bumps on the specification's 50 um square grid, VDD and VSS alternating, with 21.6 um
# pads. Each net is fed on M9 where the pad's two straps of that net cross its two M8
# straps. The list is the final stage's reports/power_sources.toml.
sources.VDD = [
    ["M9", 30.580, 30.580], ["M9", 30.580, 41.380], ["M9", 41.380, 30.580], ["M9", 41.380, 41.380],
    ["M9", 30.580, 127.780], ["M9", 30.580, 138.580], ["M9", 41.380, 127.780], ["M9", 41.380, 138.580],
    ["M9", 30.580, 235.780], ["M9", 30.580, 246.580], ["M9", 41.380, 235.780], ["M9", 41.380, 246.580],
    ["M9", 30.580, 332.980], ["M9", 30.580, 343.780], ["M9", 41.380, 332.980], ["M9", 41.380, 343.780],
    ["M9", 73.780, 84.580], ["M9", 73.780, 95.380], ["M9", 84.580, 84.580], ["M9", 84.580, 95.380],
    ["M9", 73.780, 181.780], ["M9", 73.780, 192.580], ["M9", 84.580, 181.780], ["M9", 84.580, 192.580],
    ["M9", 73.780, 278.980], ["M9", 73.780, 289.780], ["M9", 84.580, 278.980], ["M9", 84.580, 289.780],
    ["M9", 127.780, 30.580], ["M9", 127.780, 41.380], ["M9", 138.580, 30.580], ["M9", 138.580, 41.380],
    ["M9", 127.780, 127.780], ["M9", 127.780, 138.580], ["M9", 138.580, 127.780], ["M9", 138.580, 138.580],
    ["M9", 127.780, 235.780], ["M9", 127.780, 246.580], ["M9", 138.580, 235.780], ["M9", 138.580, 246.580],
    ["M9", 127.780, 332.980], ["M9", 127.780, 343.780], ["M9", 138.580, 332.980], ["M9", 138.580, 343.780],
    ["M9", 181.780, 84.580], ["M9", 181.780, 95.380], ["M9", 192.580, 84.580], ["M9", 192.580, 95.380],
    ["M9", 181.780, 181.780], ["M9", 181.780, 192.580], ["M9", 192.580, 181.780], ["M9", 192.580, 192.580],
    ["M9", 181.780, 278.980], ["M9", 181.780, 289.780], ["M9", 192.580, 278.980], ["M9", 192.580, 289.780],
    ["M9", 224.980, 30.580], ["M9", 224.980, 41.380], ["M9", 235.780, 30.580], ["M9", 235.780, 41.380],
    ["M9", 224.980, 127.780], ["M9", 224.980, 138.580], ["M9", 235.780, 127.780], ["M9", 235.780, 138.580],
    ["M9", 224.980, 235.780], ["M9", 224.980, 246.580], ["M9", 235.780, 235.780], ["M9", 235.780, 246.580],
    ["M9", 224.980, 332.980], ["M9", 224.980, 343.780], ["M9", 235.780, 332.980], ["M9", 235.780, 343.780],
    ["M9", 278.980, 84.580], ["M9", 278.980, 95.380], ["M9", 289.780, 84.580], ["M9", 289.780, 95.380],
    ["M9", 278.980, 181.780], ["M9", 278.980, 192.580], ["M9", 289.780, 181.780], ["M9", 289.780, 192.580],
    ["M9", 278.980, 278.980], ["M9", 278.980, 289.780], ["M9", 289.780, 278.980], ["M9", 289.780, 289.780],
    ["M9", 332.980, 30.580], ["M9", 332.980, 41.380], ["M9", 343.780, 30.580], ["M9", 343.780, 41.380],
    ["M9", 332.980, 127.780], ["M9", 332.980, 138.580], ["M9", 343.780, 127.780], ["M9", 343.780, 138.580],
    ["M9", 332.980, 235.780], ["M9", 332.980, 246.580], ["M9", 343.780, 235.780], ["M9", 343.780, 246.580],
    ["M9", 332.980, 332.980], ["M9", 332.980, 343.780], ["M9", 343.780, 332.980], ["M9", 343.780, 343.780],
    ["M9", 376.180, 84.580], ["M9", 376.180, 95.380], ["M9", 386.980, 84.580], ["M9", 386.980, 95.380],
    ["M9", 376.180, 181.780], ["M9", 376.180, 192.580], ["M9", 386.980, 181.780], ["M9", 386.980, 192.580],
    ["M9", 376.180, 278.980], ["M9", 376.180, 289.780], ["M9", 386.980, 278.980], ["M9", 386.980, 289.780],
    ["M9", 430.180, 30.580], ["M9", 430.180, 41.380], ["M9", 440.980, 30.580], ["M9", 440.980, 41.380],
    ["M9", 430.180, 127.780], ["M9", 430.180, 138.580], ["M9", 440.980, 127.780], ["M9", 440.980, 138.580],
    ["M9", 430.180, 235.780], ["M9", 430.180, 246.580], ["M9", 440.980, 235.780], ["M9", 440.980, 246.580],
    ["M9", 430.180, 332.980], ["M9", 430.180, 343.780], ["M9", 440.980, 332.980], ["M9", 440.980, 343.780],
    ["M9", 484.180, 84.580], ["M9", 484.180, 95.380], ["M9", 494.980, 84.580], ["M9", 494.980, 95.380],
    ["M9", 484.180, 181.780], ["M9", 484.180, 192.580], ["M9", 494.980, 181.780], ["M9", 494.980, 192.580],
    ["M9", 484.180, 278.980], ["M9", 484.180, 289.780], ["M9", 494.980, 278.980], ["M9", 494.980, 289.780],
    ["M9", 527.380, 30.580], ["M9", 527.380, 41.380], ["M9", 538.180, 30.580], ["M9", 538.180, 41.380],
    ["M9", 527.380, 127.780], ["M9", 527.380, 138.580], ["M9", 538.180, 127.780], ["M9", 538.180, 138.580],
    ["M9", 527.380, 235.780], ["M9", 527.380, 246.580], ["M9", 538.180, 235.780], ["M9", 538.180, 246.580],
    ["M9", 527.380, 332.980], ["M9", 527.380, 343.780], ["M9", 538.180, 332.980], ["M9", 538.180, 343.780],
    ["M9", 581.380, 84.580], ["M9", 581.380, 95.380], ["M9", 592.180, 84.580], ["M9", 592.180, 95.380],
    ["M9", 581.380, 181.780], ["M9", 581.380, 192.580], ["M9", 592.180, 181.780], ["M9", 592.180, 192.580],
    ["M9", 581.380, 278.980], ["M9", 581.380, 289.780], ["M9", 592.180, 278.980], ["M9", 592.180, 289.780],
    ["M9", 624.580, 30.580], ["M9", 624.580, 41.380], ["M9", 635.380, 30.580], ["M9", 635.380, 41.380],
    ["M9", 624.580, 127.780], ["M9", 624.580, 138.580], ["M9", 635.380, 127.780], ["M9", 635.380, 138.580],
    ["M9", 624.580, 235.780], ["M9", 624.580, 246.580], ["M9", 635.380, 235.780], ["M9", 635.380, 246.580],
    ["M9", 624.580, 332.980], ["M9", 624.580, 343.780], ["M9", 635.380, 332.980], ["M9", 635.380, 343.780],
    ["M9", 678.580, 84.580], ["M9", 678.580, 95.380], ["M9", 689.380, 84.580], ["M9", 689.380, 95.380],
    ["M9", 678.580, 181.780], ["M9", 678.580, 192.580], ["M9", 689.380, 181.780], ["M9", 689.380, 192.580],
    ["M9", 678.580, 278.980], ["M9", 678.580, 289.780], ["M9", 689.380, 278.980], ["M9", 689.380, 289.780],
    ["M9", 732.580, 30.580], ["M9", 732.580, 41.380], ["M9", 743.380, 30.580], ["M9", 743.380, 41.380],
    ["M9", 732.580, 127.780], ["M9", 732.580, 138.580], ["M9", 743.380, 127.780], ["M9", 743.380, 138.580],
    ["M9", 732.580, 235.780], ["M9", 732.580, 246.580], ["M9", 743.380, 235.780], ["M9", 743.380, 246.580],
    ["M9", 732.580, 332.980], ["M9", 732.580, 343.780], ["M9", 743.380, 332.980], ["M9", 743.380, 343.780],
    ["M9", 775.780, 84.580], ["M9", 775.780, 95.380], ["M9", 786.580, 84.580], ["M9", 786.580, 95.380],
    ["M9", 775.780, 181.780], ["M9", 775.780, 192.580], ["M9", 786.580, 181.780], ["M9", 786.580, 192.580],
    ["M9", 775.780, 278.980], ["M9", 775.780, 289.780], ["M9", 786.580, 278.980], ["M9", 786.580, 289.780],
    ["M9", 829.780, 30.580], ["M9", 829.780, 41.380], ["M9", 840.580, 30.580], ["M9", 840.580, 41.380],
    ["M9", 829.780, 127.780], ["M9", 829.780, 138.580], ["M9", 840.580, 127.780], ["M9", 840.580, 138.580],
    ["M9", 829.780, 235.780], ["M9", 829.780, 246.580], ["M9", 840.580, 235.780], ["M9", 840.580, 246.580],
    ["M9", 829.780, 332.980], ["M9", 829.780, 343.780], ["M9", 840.580, 332.980], ["M9", 840.580, 343.780],
    ["M9", 883.780, 84.580], ["M9", 883.780, 95.380], ["M9", 894.580, 84.580], ["M9", 894.580, 95.380],
    ["M9", 883.780, 181.780], ["M9", 883.780, 192.580], ["M9", 894.580, 181.780], ["M9", 894.580, 192.580],
    ["M9", 883.780, 278.980], ["M9", 883.780, 289.780], ["M9", 894.580, 278.980], ["M9", 894.580, 289.780],
    ["M9", 926.980, 30.580], ["M9", 926.980, 41.380], ["M9", 937.780, 30.580], ["M9", 937.780, 41.380],
    ["M9", 926.980, 127.780], ["M9", 926.980, 138.580], ["M9", 937.780, 127.780], ["M9", 937.780, 138.580],
    ["M9", 926.980, 235.780], ["M9", 926.980, 246.580], ["M9", 937.780, 235.780], ["M9", 937.780, 246.580],
    ["M9", 926.980, 332.980], ["M9", 926.980, 343.780], ["M9", 937.780, 332.980], ["M9", 937.780, 343.780],
    ["M9", 980.980, 84.580], ["M9", 980.980, 95.380], ["M9", 991.780, 84.580], ["M9", 991.780, 95.380],
    ["M9", 980.980, 181.780], ["M9", 980.980, 192.580], ["M9", 991.780, 181.780], ["M9", 991.780, 192.580],
    ["M9", 980.980, 278.980], ["M9", 980.980, 289.780], ["M9", 991.780, 278.980], ["M9", 991.780, 289.780],
    ["M9", 1024.180, 30.580], ["M9", 1024.180, 41.380], ["M9", 1034.980, 30.580], ["M9", 1034.980, 41.380],
    ["M9", 1024.180, 127.780], ["M9", 1024.180, 138.580], ["M9", 1034.980, 127.780], ["M9", 1034.980, 138.580],
    ["M9", 1024.180, 235.780], ["M9", 1024.180, 246.580], ["M9", 1034.980, 235.780], ["M9", 1034.980, 246.580],
    ["M9", 1024.180, 332.980], ["M9", 1024.180, 343.780], ["M9", 1034.980, 332.980], ["M9", 1034.980, 343.780],
    ["M9", 1078.180, 84.580], ["M9", 1078.180, 95.380], ["M9", 1088.980, 84.580], ["M9", 1088.980, 95.380],
    ["M9", 1078.180, 181.780], ["M9", 1078.180, 192.580], ["M9", 1088.980, 181.780], ["M9", 1088.980, 192.580],
    ["M9", 1078.180, 278.980], ["M9", 1078.180, 289.780], ["M9", 1088.980, 278.980], ["M9", 1088.980, 289.780],
    ["M9", 1132.180, 30.580], ["M9", 1132.180, 41.380], ["M9", 1142.980, 30.580], ["M9", 1142.980, 41.380],
    ["M9", 1132.180, 127.780], ["M9", 1132.180, 138.580], ["M9", 1142.980, 127.780], ["M9", 1142.980, 138.580],
    ["M9", 1132.180, 235.780], ["M9", 1132.180, 246.580], ["M9", 1142.980, 235.780], ["M9", 1142.980, 246.580],
    ["M9", 1132.180, 332.980], ["M9", 1132.180, 343.780], ["M9", 1142.980, 332.980], ["M9", 1142.980, 343.780],
]
sources.VSS = [
    ["M9", 25.180, 79.180], ["M9", 25.180, 89.980], ["M9", 35.980, 79.180], ["M9", 35.980, 89.980],
    ["M9", 25.180, 187.180], ["M9", 25.180, 197.980], ["M9", 35.980, 187.180], ["M9", 35.980, 197.980],
    ["M9", 25.180, 284.380], ["M9", 25.180, 295.180], ["M9", 35.980, 284.380], ["M9", 35.980, 295.180],
    ["M9", 79.180, 35.980], ["M9", 79.180, 46.780], ["M9", 89.980, 35.980], ["M9", 89.980, 46.780],
    ["M9", 79.180, 133.180], ["M9", 79.180, 143.980], ["M9", 89.980, 133.180], ["M9", 89.980, 143.980],
    ["M9", 79.180, 230.380], ["M9", 79.180, 241.180], ["M9", 89.980, 230.380], ["M9", 89.980, 241.180],
    ["M9", 79.180, 327.580], ["M9", 79.180, 338.380], ["M9", 89.980, 327.580], ["M9", 89.980, 338.380],
    ["M9", 133.180, 79.180], ["M9", 133.180, 89.980], ["M9", 143.980, 79.180], ["M9", 143.980, 89.980],
    ["M9", 133.180, 187.180], ["M9", 133.180, 197.980], ["M9", 143.980, 187.180], ["M9", 143.980, 197.980],
    ["M9", 133.180, 284.380], ["M9", 133.180, 295.180], ["M9", 143.980, 284.380], ["M9", 143.980, 295.180],
    ["M9", 176.380, 35.980], ["M9", 176.380, 46.780], ["M9", 187.180, 35.980], ["M9", 187.180, 46.780],
    ["M9", 176.380, 133.180], ["M9", 176.380, 143.980], ["M9", 187.180, 133.180], ["M9", 187.180, 143.980],
    ["M9", 176.380, 230.380], ["M9", 176.380, 241.180], ["M9", 187.180, 230.380], ["M9", 187.180, 241.180],
    ["M9", 176.380, 327.580], ["M9", 176.380, 338.380], ["M9", 187.180, 327.580], ["M9", 187.180, 338.380],
    ["M9", 230.380, 79.180], ["M9", 230.380, 89.980], ["M9", 241.180, 79.180], ["M9", 241.180, 89.980],
    ["M9", 230.380, 187.180], ["M9", 230.380, 197.980], ["M9", 241.180, 187.180], ["M9", 241.180, 197.980],
    ["M9", 230.380, 284.380], ["M9", 230.380, 295.180], ["M9", 241.180, 284.380], ["M9", 241.180, 295.180],
    ["M9", 284.380, 35.980], ["M9", 284.380, 46.780], ["M9", 295.180, 35.980], ["M9", 295.180, 46.780],
    ["M9", 284.380, 133.180], ["M9", 284.380, 143.980], ["M9", 295.180, 133.180], ["M9", 295.180, 143.980],
    ["M9", 284.380, 230.380], ["M9", 284.380, 241.180], ["M9", 295.180, 230.380], ["M9", 295.180, 241.180],
    ["M9", 284.380, 327.580], ["M9", 284.380, 338.380], ["M9", 295.180, 327.580], ["M9", 295.180, 338.380],
    ["M9", 327.580, 79.180], ["M9", 327.580, 89.980], ["M9", 338.380, 79.180], ["M9", 338.380, 89.980],
    ["M9", 327.580, 187.180], ["M9", 327.580, 197.980], ["M9", 338.380, 187.180], ["M9", 338.380, 197.980],
    ["M9", 327.580, 284.380], ["M9", 327.580, 295.180], ["M9", 338.380, 284.380], ["M9", 338.380, 295.180],
    ["M9", 381.580, 35.980], ["M9", 381.580, 46.780], ["M9", 392.380, 35.980], ["M9", 392.380, 46.780],
    ["M9", 381.580, 133.180], ["M9", 381.580, 143.980], ["M9", 392.380, 133.180], ["M9", 392.380, 143.980],
    ["M9", 381.580, 230.380], ["M9", 381.580, 241.180], ["M9", 392.380, 230.380], ["M9", 392.380, 241.180],
    ["M9", 381.580, 327.580], ["M9", 381.580, 338.380], ["M9", 392.380, 327.580], ["M9", 392.380, 338.380],
    ["M9", 424.780, 79.180], ["M9", 424.780, 89.980], ["M9", 435.580, 79.180], ["M9", 435.580, 89.980],
    ["M9", 424.780, 187.180], ["M9", 424.780, 197.980], ["M9", 435.580, 187.180], ["M9", 435.580, 197.980],
    ["M9", 424.780, 284.380], ["M9", 424.780, 295.180], ["M9", 435.580, 284.380], ["M9", 435.580, 295.180],
    ["M9", 478.780, 35.980], ["M9", 478.780, 46.780], ["M9", 489.580, 35.980], ["M9", 489.580, 46.780],
    ["M9", 478.780, 133.180], ["M9", 478.780, 143.980], ["M9", 489.580, 133.180], ["M9", 489.580, 143.980],
    ["M9", 478.780, 230.380], ["M9", 478.780, 241.180], ["M9", 489.580, 230.380], ["M9", 489.580, 241.180],
    ["M9", 478.780, 327.580], ["M9", 478.780, 338.380], ["M9", 489.580, 327.580], ["M9", 489.580, 338.380],
    ["M9", 532.780, 79.180], ["M9", 532.780, 89.980], ["M9", 543.580, 79.180], ["M9", 543.580, 89.980],
    ["M9", 532.780, 187.180], ["M9", 532.780, 197.980], ["M9", 543.580, 187.180], ["M9", 543.580, 197.980],
    ["M9", 532.780, 284.380], ["M9", 532.780, 295.180], ["M9", 543.580, 284.380], ["M9", 543.580, 295.180],
    ["M9", 575.980, 35.980], ["M9", 575.980, 46.780], ["M9", 586.780, 35.980], ["M9", 586.780, 46.780],
    ["M9", 575.980, 133.180], ["M9", 575.980, 143.980], ["M9", 586.780, 133.180], ["M9", 586.780, 143.980],
    ["M9", 575.980, 230.380], ["M9", 575.980, 241.180], ["M9", 586.780, 230.380], ["M9", 586.780, 241.180],
    ["M9", 575.980, 327.580], ["M9", 575.980, 338.380], ["M9", 586.780, 327.580], ["M9", 586.780, 338.380],
    ["M9", 629.980, 79.180], ["M9", 629.980, 89.980], ["M9", 640.780, 79.180], ["M9", 640.780, 89.980],
    ["M9", 629.980, 187.180], ["M9", 629.980, 197.980], ["M9", 640.780, 187.180], ["M9", 640.780, 197.980],
    ["M9", 629.980, 284.380], ["M9", 629.980, 295.180], ["M9", 640.780, 284.380], ["M9", 640.780, 295.180],
    ["M9", 683.980, 35.980], ["M9", 683.980, 46.780], ["M9", 694.780, 35.980], ["M9", 694.780, 46.780],
    ["M9", 683.980, 133.180], ["M9", 683.980, 143.980], ["M9", 694.780, 133.180], ["M9", 694.780, 143.980],
    ["M9", 683.980, 230.380], ["M9", 683.980, 241.180], ["M9", 694.780, 230.380], ["M9", 694.780, 241.180],
    ["M9", 683.980, 327.580], ["M9", 683.980, 338.380], ["M9", 694.780, 327.580], ["M9", 694.780, 338.380],
    ["M9", 727.180, 79.180], ["M9", 727.180, 89.980], ["M9", 737.980, 79.180], ["M9", 737.980, 89.980],
    ["M9", 727.180, 187.180], ["M9", 727.180, 197.980], ["M9", 737.980, 187.180], ["M9", 737.980, 197.980],
    ["M9", 727.180, 284.380], ["M9", 727.180, 295.180], ["M9", 737.980, 284.380], ["M9", 737.980, 295.180],
    ["M9", 781.180, 35.980], ["M9", 781.180, 46.780], ["M9", 791.980, 35.980], ["M9", 791.980, 46.780],
    ["M9", 781.180, 133.180], ["M9", 781.180, 143.980], ["M9", 791.980, 133.180], ["M9", 791.980, 143.980],
    ["M9", 781.180, 230.380], ["M9", 781.180, 241.180], ["M9", 791.980, 230.380], ["M9", 791.980, 241.180],
    ["M9", 781.180, 327.580], ["M9", 781.180, 338.380], ["M9", 791.980, 327.580], ["M9", 791.980, 338.380],
    ["M9", 824.380, 79.180], ["M9", 824.380, 89.980], ["M9", 835.180, 79.180], ["M9", 835.180, 89.980],
    ["M9", 824.380, 187.180], ["M9", 824.380, 197.980], ["M9", 835.180, 187.180], ["M9", 835.180, 197.980],
    ["M9", 824.380, 284.380], ["M9", 824.380, 295.180], ["M9", 835.180, 284.380], ["M9", 835.180, 295.180],
    ["M9", 878.380, 35.980], ["M9", 878.380, 46.780], ["M9", 889.180, 35.980], ["M9", 889.180, 46.780],
    ["M9", 878.380, 133.180], ["M9", 878.380, 143.980], ["M9", 889.180, 133.180], ["M9", 889.180, 143.980],
    ["M9", 878.380, 230.380], ["M9", 878.380, 241.180], ["M9", 889.180, 230.380], ["M9", 889.180, 241.180],
    ["M9", 878.380, 327.580], ["M9", 878.380, 338.380], ["M9", 889.180, 327.580], ["M9", 889.180, 338.380],
    ["M9", 932.380, 79.180], ["M9", 932.380, 89.980], ["M9", 943.180, 79.180], ["M9", 943.180, 89.980],
    ["M9", 932.380, 187.180], ["M9", 932.380, 197.980], ["M9", 943.180, 187.180], ["M9", 943.180, 197.980],
    ["M9", 932.380, 284.380], ["M9", 932.380, 295.180], ["M9", 943.180, 284.380], ["M9", 943.180, 295.180],
    ["M9", 975.580, 35.980], ["M9", 975.580, 46.780], ["M9", 986.380, 35.980], ["M9", 986.380, 46.780],
    ["M9", 975.580, 133.180], ["M9", 975.580, 143.980], ["M9", 986.380, 133.180], ["M9", 986.380, 143.980],
    ["M9", 975.580, 230.380], ["M9", 975.580, 241.180], ["M9", 986.380, 230.380], ["M9", 986.380, 241.180],
    ["M9", 975.580, 327.580], ["M9", 975.580, 338.380], ["M9", 986.380, 327.580], ["M9", 986.380, 338.380],
    ["M9", 1029.580, 79.180], ["M9", 1029.580, 89.980], ["M9", 1040.380, 79.180], ["M9", 1040.380, 89.980],
    ["M9", 1029.580, 187.180], ["M9", 1029.580, 197.980], ["M9", 1040.380, 187.180], ["M9", 1040.380, 197.980],
    ["M9", 1029.580, 284.380], ["M9", 1029.580, 295.180], ["M9", 1040.380, 284.380], ["M9", 1040.380, 295.180],
    ["M9", 1083.580, 35.980], ["M9", 1083.580, 46.780], ["M9", 1094.380, 35.980], ["M9", 1094.380, 46.780],
    ["M9", 1083.580, 133.180], ["M9", 1083.580, 143.980], ["M9", 1094.380, 133.180], ["M9", 1094.380, 143.980],
    ["M9", 1083.580, 230.380], ["M9", 1083.580, 241.180], ["M9", 1094.380, 230.380], ["M9", 1094.380, 241.180],
    ["M9", 1083.580, 327.580], ["M9", 1083.580, 338.380], ["M9", 1094.380, 327.580], ["M9", 1094.380, 338.380],
    ["M9", 1126.780, 79.180], ["M9", 1126.780, 89.980], ["M9", 1137.580, 79.180], ["M9", 1137.580, 89.980],
    ["M9", 1126.780, 187.180], ["M9", 1126.780, 197.980], ["M9", 1137.580, 187.180], ["M9", 1137.580, 197.980],
    ["M9", 1126.780, 284.380], ["M9", 1126.780, 295.180], ["M9", 1137.580, 284.380], ["M9", 1137.580, 295.180],
]

