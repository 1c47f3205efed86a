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
# Bumps on a 40 um square grid, VDD and VSS alternating, with 21.6 um pads. Each net
# is fed on M9 where the pad's two straps of that net cross its two M8 straps.
sources.VDD = [
    ["M9", 19.980, 19.980], ["M9", 19.980, 30.780], ["M9", 30.780, 19.980], ["M9", 30.780, 30.780],
    ["M9", 19.980, 106.380], ["M9", 19.980, 117.180], ["M9", 30.780, 106.380], ["M9", 30.780, 117.180],
    ["M9", 19.980, 181.980], ["M9", 19.980, 192.780], ["M9", 30.780, 181.980], ["M9", 30.780, 192.780],
    ["M9", 19.980, 257.580], ["M9", 19.980, 268.380], ["M9", 30.780, 257.580], ["M9", 30.780, 268.380],
    ["M9", 19.980, 343.980], ["M9", 19.980, 354.780], ["M9", 30.780, 343.980], ["M9", 30.780, 354.780],
    ["M9", 63.180, 63.180], ["M9", 63.180, 73.980], ["M9", 73.980, 63.180], ["M9", 73.980, 73.980],
    ["M9", 63.180, 138.780], ["M9", 63.180, 149.580], ["M9", 73.980, 138.780], ["M9", 73.980, 149.580],
    ["M9", 63.180, 225.180], ["M9", 63.180, 235.980], ["M9", 73.980, 225.180], ["M9", 73.980, 235.980],
    ["M9", 63.180, 300.780], ["M9", 63.180, 311.580], ["M9", 73.980, 300.780], ["M9", 73.980, 311.580],
    ["M9", 95.580, 19.980], ["M9", 95.580, 30.780], ["M9", 106.380, 19.980], ["M9", 106.380, 30.780],
    ["M9", 95.580, 106.380], ["M9", 95.580, 117.180], ["M9", 106.380, 106.380], ["M9", 106.380, 117.180],
    ["M9", 95.580, 181.980], ["M9", 95.580, 192.780], ["M9", 106.380, 181.980], ["M9", 106.380, 192.780],
    ["M9", 95.580, 257.580], ["M9", 95.580, 268.380], ["M9", 106.380, 257.580], ["M9", 106.380, 268.380],
    ["M9", 95.580, 343.980], ["M9", 95.580, 354.780], ["M9", 106.380, 343.980], ["M9", 106.380, 354.780],
    ["M9", 138.780, 63.180], ["M9", 138.780, 73.980], ["M9", 149.580, 63.180], ["M9", 149.580, 73.980],
    ["M9", 138.780, 138.780], ["M9", 138.780, 149.580], ["M9", 149.580, 138.780], ["M9", 149.580, 149.580],
    ["M9", 138.780, 225.180], ["M9", 138.780, 235.980], ["M9", 149.580, 225.180], ["M9", 149.580, 235.980],
    ["M9", 138.780, 300.780], ["M9", 138.780, 311.580], ["M9", 149.580, 300.780], ["M9", 149.580, 311.580],
    ["M9", 181.980, 19.980], ["M9", 181.980, 30.780], ["M9", 192.780, 19.980], ["M9", 192.780, 30.780],
    ["M9", 181.980, 106.380], ["M9", 181.980, 117.180], ["M9", 192.780, 106.380], ["M9", 192.780, 117.180],
    ["M9", 181.980, 181.980], ["M9", 181.980, 192.780], ["M9", 192.780, 181.980], ["M9", 192.780, 192.780],
    ["M9", 181.980, 257.580], ["M9", 181.980, 268.380], ["M9", 192.780, 257.580], ["M9", 192.780, 268.380],
    ["M9", 181.980, 343.980], ["M9", 181.980, 354.780], ["M9", 192.780, 343.980], ["M9", 192.780, 354.780],
    ["M9", 214.380, 63.180], ["M9", 214.380, 73.980], ["M9", 225.180, 63.180], ["M9", 225.180, 73.980],
    ["M9", 214.380, 138.780], ["M9", 214.380, 149.580], ["M9", 225.180, 138.780], ["M9", 225.180, 149.580],
    ["M9", 214.380, 225.180], ["M9", 214.380, 235.980], ["M9", 225.180, 225.180], ["M9", 225.180, 235.980],
    ["M9", 214.380, 300.780], ["M9", 214.380, 311.580], ["M9", 225.180, 300.780], ["M9", 225.180, 311.580],
    ["M9", 257.580, 19.980], ["M9", 257.580, 30.780], ["M9", 268.380, 19.980], ["M9", 268.380, 30.780],
    ["M9", 257.580, 106.380], ["M9", 257.580, 117.180], ["M9", 268.380, 106.380], ["M9", 268.380, 117.180],
    ["M9", 257.580, 181.980], ["M9", 257.580, 192.780], ["M9", 268.380, 181.980], ["M9", 268.380, 192.780],
    ["M9", 257.580, 257.580], ["M9", 257.580, 268.380], ["M9", 268.380, 257.580], ["M9", 268.380, 268.380],
    ["M9", 257.580, 343.980], ["M9", 257.580, 354.780], ["M9", 268.380, 343.980], ["M9", 268.380, 354.780],
    ["M9", 300.780, 63.180], ["M9", 300.780, 73.980], ["M9", 311.580, 63.180], ["M9", 311.580, 73.980],
    ["M9", 300.780, 138.780], ["M9", 300.780, 149.580], ["M9", 311.580, 138.780], ["M9", 311.580, 149.580],
    ["M9", 300.780, 225.180], ["M9", 300.780, 235.980], ["M9", 311.580, 225.180], ["M9", 311.580, 235.980],
    ["M9", 300.780, 300.780], ["M9", 300.780, 311.580], ["M9", 311.580, 300.780], ["M9", 311.580, 311.580],
    ["M9", 343.980, 19.980], ["M9", 343.980, 30.780], ["M9", 354.780, 19.980], ["M9", 354.780, 30.780],
    ["M9", 343.980, 106.380], ["M9", 343.980, 117.180], ["M9", 354.780, 106.380], ["M9", 354.780, 117.180],
    ["M9", 343.980, 181.980], ["M9", 343.980, 192.780], ["M9", 354.780, 181.980], ["M9", 354.780, 192.780],
    ["M9", 343.980, 257.580], ["M9", 343.980, 268.380], ["M9", 354.780, 257.580], ["M9", 354.780, 268.380],
    ["M9", 343.980, 343.980], ["M9", 343.980, 354.780], ["M9", 354.780, 343.980], ["M9", 354.780, 354.780],
    ["M9", 376.380, 63.180], ["M9", 376.380, 73.980], ["M9", 387.180, 63.180], ["M9", 387.180, 73.980],
    ["M9", 376.380, 138.780], ["M9", 376.380, 149.580], ["M9", 387.180, 138.780], ["M9", 387.180, 149.580],
    ["M9", 376.380, 225.180], ["M9", 376.380, 235.980], ["M9", 387.180, 225.180], ["M9", 387.180, 235.980],
    ["M9", 376.380, 300.780], ["M9", 376.380, 311.580], ["M9", 387.180, 300.780], ["M9", 387.180, 311.580],
    ["M9", 419.580, 19.980], ["M9", 419.580, 30.780], ["M9", 430.380, 19.980], ["M9", 430.380, 30.780],
    ["M9", 419.580, 106.380], ["M9", 419.580, 117.180], ["M9", 430.380, 106.380], ["M9", 430.380, 117.180],
    ["M9", 419.580, 181.980], ["M9", 419.580, 192.780], ["M9", 430.380, 181.980], ["M9", 430.380, 192.780],
    ["M9", 419.580, 257.580], ["M9", 419.580, 268.380], ["M9", 430.380, 257.580], ["M9", 430.380, 268.380],
    ["M9", 419.580, 343.980], ["M9", 419.580, 354.780], ["M9", 430.380, 343.980], ["M9", 430.380, 354.780],
    ["M9", 462.780, 63.180], ["M9", 462.780, 73.980], ["M9", 473.580, 63.180], ["M9", 473.580, 73.980],
    ["M9", 462.780, 138.780], ["M9", 462.780, 149.580], ["M9", 473.580, 138.780], ["M9", 473.580, 149.580],
    ["M9", 462.780, 225.180], ["M9", 462.780, 235.980], ["M9", 473.580, 225.180], ["M9", 473.580, 235.980],
    ["M9", 462.780, 300.780], ["M9", 462.780, 311.580], ["M9", 473.580, 300.780], ["M9", 473.580, 311.580],
    ["M9", 495.180, 19.980], ["M9", 495.180, 30.780], ["M9", 505.980, 19.980], ["M9", 505.980, 30.780],
    ["M9", 495.180, 106.380], ["M9", 495.180, 117.180], ["M9", 505.980, 106.380], ["M9", 505.980, 117.180],
    ["M9", 495.180, 181.980], ["M9", 495.180, 192.780], ["M9", 505.980, 181.980], ["M9", 505.980, 192.780],
    ["M9", 495.180, 257.580], ["M9", 495.180, 268.380], ["M9", 505.980, 257.580], ["M9", 505.980, 268.380],
    ["M9", 495.180, 343.980], ["M9", 495.180, 354.780], ["M9", 505.980, 343.980], ["M9", 505.980, 354.780],
    ["M9", 538.380, 63.180], ["M9", 538.380, 73.980], ["M9", 549.180, 63.180], ["M9", 549.180, 73.980],
    ["M9", 538.380, 138.780], ["M9", 538.380, 149.580], ["M9", 549.180, 138.780], ["M9", 549.180, 149.580],
    ["M9", 538.380, 225.180], ["M9", 538.380, 235.980], ["M9", 549.180, 225.180], ["M9", 549.180, 235.980],
    ["M9", 538.380, 300.780], ["M9", 538.380, 311.580], ["M9", 549.180, 300.780], ["M9", 549.180, 311.580],
    ["M9", 581.580, 19.980], ["M9", 581.580, 30.780], ["M9", 592.380, 19.980], ["M9", 592.380, 30.780],
    ["M9", 581.580, 106.380], ["M9", 581.580, 117.180], ["M9", 592.380, 106.380], ["M9", 592.380, 117.180],
    ["M9", 581.580, 181.980], ["M9", 581.580, 192.780], ["M9", 592.380, 181.980], ["M9", 592.380, 192.780],
    ["M9", 581.580, 257.580], ["M9", 581.580, 268.380], ["M9", 592.380, 257.580], ["M9", 592.380, 268.380],
    ["M9", 581.580, 343.980], ["M9", 581.580, 354.780], ["M9", 592.380, 343.980], ["M9", 592.380, 354.780],
    ["M9", 613.980, 63.180], ["M9", 613.980, 73.980], ["M9", 624.780, 63.180], ["M9", 624.780, 73.980],
    ["M9", 613.980, 138.780], ["M9", 613.980, 149.580], ["M9", 624.780, 138.780], ["M9", 624.780, 149.580],
    ["M9", 613.980, 225.180], ["M9", 613.980, 235.980], ["M9", 624.780, 225.180], ["M9", 624.780, 235.980],
    ["M9", 613.980, 300.780], ["M9", 613.980, 311.580], ["M9", 624.780, 300.780], ["M9", 624.780, 311.580],
    ["M9", 657.180, 19.980], ["M9", 657.180, 30.780], ["M9", 667.980, 19.980], ["M9", 667.980, 30.780],
    ["M9", 657.180, 106.380], ["M9", 657.180, 117.180], ["M9", 667.980, 106.380], ["M9", 667.980, 117.180],
    ["M9", 657.180, 181.980], ["M9", 657.180, 192.780], ["M9", 667.980, 181.980], ["M9", 667.980, 192.780],
    ["M9", 657.180, 257.580], ["M9", 657.180, 268.380], ["M9", 667.980, 257.580], ["M9", 667.980, 268.380],
    ["M9", 657.180, 343.980], ["M9", 657.180, 354.780], ["M9", 667.980, 343.980], ["M9", 667.980, 354.780],
    ["M9", 700.380, 63.180], ["M9", 700.380, 73.980], ["M9", 711.180, 63.180], ["M9", 711.180, 73.980],
    ["M9", 700.380, 138.780], ["M9", 700.380, 149.580], ["M9", 711.180, 138.780], ["M9", 711.180, 149.580],
    ["M9", 700.380, 225.180], ["M9", 700.380, 235.980], ["M9", 711.180, 225.180], ["M9", 711.180, 235.980],
    ["M9", 700.380, 300.780], ["M9", 700.380, 311.580], ["M9", 711.180, 300.780], ["M9", 711.180, 311.580],
    ["M9", 743.580, 19.980], ["M9", 743.580, 30.780], ["M9", 754.380, 19.980], ["M9", 754.380, 30.780],
    ["M9", 743.580, 106.380], ["M9", 743.580, 117.180], ["M9", 754.380, 106.380], ["M9", 754.380, 117.180],
    ["M9", 743.580, 181.980], ["M9", 743.580, 192.780], ["M9", 754.380, 181.980], ["M9", 754.380, 192.780],
    ["M9", 743.580, 257.580], ["M9", 743.580, 268.380], ["M9", 754.380, 257.580], ["M9", 754.380, 268.380],
    ["M9", 743.580, 343.980], ["M9", 743.580, 354.780], ["M9", 754.380, 343.980], ["M9", 754.380, 354.780],
    ["M9", 775.980, 63.180], ["M9", 775.980, 73.980], ["M9", 786.780, 63.180], ["M9", 786.780, 73.980],
    ["M9", 775.980, 138.780], ["M9", 775.980, 149.580], ["M9", 786.780, 138.780], ["M9", 786.780, 149.580],
    ["M9", 775.980, 225.180], ["M9", 775.980, 235.980], ["M9", 786.780, 225.180], ["M9", 786.780, 235.980],
    ["M9", 775.980, 300.780], ["M9", 775.980, 311.580], ["M9", 786.780, 300.780], ["M9", 786.780, 311.580],
    ["M9", 819.180, 19.980], ["M9", 819.180, 30.780], ["M9", 829.980, 19.980], ["M9", 829.980, 30.780],
    ["M9", 819.180, 106.380], ["M9", 819.180, 117.180], ["M9", 829.980, 106.380], ["M9", 829.980, 117.180],
    ["M9", 819.180, 181.980], ["M9", 819.180, 192.780], ["M9", 829.980, 181.980], ["M9", 829.980, 192.780],
    ["M9", 819.180, 257.580], ["M9", 819.180, 268.380], ["M9", 829.980, 257.580], ["M9", 829.980, 268.380],
    ["M9", 819.180, 343.980], ["M9", 819.180, 354.780], ["M9", 829.980, 343.980], ["M9", 829.980, 354.780],
    ["M9", 862.380, 63.180], ["M9", 862.380, 73.980], ["M9", 873.180, 63.180], ["M9", 873.180, 73.980],
    ["M9", 862.380, 138.780], ["M9", 862.380, 149.580], ["M9", 873.180, 138.780], ["M9", 873.180, 149.580],
    ["M9", 862.380, 225.180], ["M9", 862.380, 235.980], ["M9", 873.180, 225.180], ["M9", 873.180, 235.980],
    ["M9", 862.380, 300.780], ["M9", 862.380, 311.580], ["M9", 873.180, 300.780], ["M9", 873.180, 311.580],
    ["M9", 894.780, 19.980], ["M9", 894.780, 30.780], ["M9", 905.580, 19.980], ["M9", 905.580, 30.780],
    ["M9", 894.780, 106.380], ["M9", 894.780, 117.180], ["M9", 905.580, 106.380], ["M9", 905.580, 117.180],
    ["M9", 894.780, 181.980], ["M9", 894.780, 192.780], ["M9", 905.580, 181.980], ["M9", 905.580, 192.780],
    ["M9", 894.780, 257.580], ["M9", 894.780, 268.380], ["M9", 905.580, 257.580], ["M9", 905.580, 268.380],
    ["M9", 894.780, 343.980], ["M9", 894.780, 354.780], ["M9", 905.580, 343.980], ["M9", 905.580, 354.780],
    ["M9", 937.980, 63.180], ["M9", 937.980, 73.980], ["M9", 948.780, 63.180], ["M9", 948.780, 73.980],
    ["M9", 937.980, 138.780], ["M9", 937.980, 149.580], ["M9", 948.780, 138.780], ["M9", 948.780, 149.580],
    ["M9", 937.980, 225.180], ["M9", 937.980, 235.980], ["M9", 948.780, 225.180], ["M9", 948.780, 235.980],
    ["M9", 937.980, 300.780], ["M9", 937.980, 311.580], ["M9", 948.780, 300.780], ["M9", 948.780, 311.580],
    ["M9", 981.180, 19.980], ["M9", 981.180, 30.780], ["M9", 991.980, 19.980], ["M9", 991.980, 30.780],
    ["M9", 981.180, 106.380], ["M9", 981.180, 117.180], ["M9", 991.980, 106.380], ["M9", 991.980, 117.180],
    ["M9", 981.180, 181.980], ["M9", 981.180, 192.780], ["M9", 991.980, 181.980], ["M9", 991.980, 192.780],
    ["M9", 981.180, 257.580], ["M9", 981.180, 268.380], ["M9", 991.980, 257.580], ["M9", 991.980, 268.380],
    ["M9", 981.180, 343.980], ["M9", 981.180, 354.780], ["M9", 991.980, 343.980], ["M9", 991.980, 354.780],
    ["M9", 1024.380, 63.180], ["M9", 1024.380, 73.980], ["M9", 1035.180, 63.180], ["M9", 1035.180, 73.980],
    ["M9", 1024.380, 138.780], ["M9", 1024.380, 149.580], ["M9", 1035.180, 138.780], ["M9", 1035.180, 149.580],
    ["M9", 1024.380, 225.180], ["M9", 1024.380, 235.980], ["M9", 1035.180, 225.180], ["M9", 1035.180, 235.980],
    ["M9", 1024.380, 300.780], ["M9", 1024.380, 311.580], ["M9", 1035.180, 300.780], ["M9", 1035.180, 311.580],
    ["M9", 1056.780, 19.980], ["M9", 1056.780, 30.780], ["M9", 1067.580, 19.980], ["M9", 1067.580, 30.780],
    ["M9", 1056.780, 106.380], ["M9", 1056.780, 117.180], ["M9", 1067.580, 106.380], ["M9", 1067.580, 117.180],
    ["M9", 1056.780, 181.980], ["M9", 1056.780, 192.780], ["M9", 1067.580, 181.980], ["M9", 1067.580, 192.780],
    ["M9", 1056.780, 257.580], ["M9", 1056.780, 268.380], ["M9", 1067.580, 257.580], ["M9", 1067.580, 268.380],
    ["M9", 1056.780, 343.980], ["M9", 1056.780, 354.780], ["M9", 1067.580, 343.980], ["M9", 1067.580, 354.780],
    ["M9", 1099.980, 63.180], ["M9", 1099.980, 73.980], ["M9", 1110.780, 63.180], ["M9", 1110.780, 73.980],
    ["M9", 1099.980, 138.780], ["M9", 1099.980, 149.580], ["M9", 1110.780, 138.780], ["M9", 1110.780, 149.580],
    ["M9", 1099.980, 225.180], ["M9", 1099.980, 235.980], ["M9", 1110.780, 225.180], ["M9", 1110.780, 235.980],
    ["M9", 1099.980, 300.780], ["M9", 1099.980, 311.580], ["M9", 1110.780, 300.780], ["M9", 1110.780, 311.580],
    ["M9", 1143.180, 19.980], ["M9", 1143.180, 30.780], ["M9", 1153.980, 19.980], ["M9", 1153.980, 30.780],
    ["M9", 1143.180, 106.380], ["M9", 1143.180, 117.180], ["M9", 1153.980, 106.380], ["M9", 1153.980, 117.180],
    ["M9", 1143.180, 181.980], ["M9", 1143.180, 192.780], ["M9", 1153.980, 181.980], ["M9", 1153.980, 192.780],
    ["M9", 1143.180, 257.580], ["M9", 1143.180, 268.380], ["M9", 1153.980, 257.580], ["M9", 1153.980, 268.380],
    ["M9", 1143.180, 343.980], ["M9", 1143.180, 354.780], ["M9", 1153.980, 343.980], ["M9", 1153.980, 354.780],
]
sources.VSS = [
    ["M9", 14.580, 57.780], ["M9", 14.580, 68.580], ["M9", 25.380, 57.780], ["M9", 25.380, 68.580],
    ["M9", 14.580, 144.180], ["M9", 14.580, 154.980], ["M9", 25.380, 144.180], ["M9", 25.380, 154.980],
    ["M9", 14.580, 219.780], ["M9", 14.580, 230.580], ["M9", 25.380, 219.780], ["M9", 25.380, 230.580],
    ["M9", 14.580, 306.180], ["M9", 14.580, 316.980], ["M9", 25.380, 306.180], ["M9", 25.380, 316.980],
    ["M9", 57.780, 25.380], ["M9", 57.780, 36.180], ["M9", 68.580, 25.380], ["M9", 68.580, 36.180],
    ["M9", 57.780, 100.980], ["M9", 57.780, 111.780], ["M9", 68.580, 100.980], ["M9", 68.580, 111.780],
    ["M9", 57.780, 187.380], ["M9", 57.780, 198.180], ["M9", 68.580, 187.380], ["M9", 68.580, 198.180],
    ["M9", 57.780, 262.980], ["M9", 57.780, 273.780], ["M9", 68.580, 262.980], ["M9", 68.580, 273.780],
    ["M9", 57.780, 338.580], ["M9", 57.780, 349.380], ["M9", 68.580, 338.580], ["M9", 68.580, 349.380],
    ["M9", 100.980, 57.780], ["M9", 100.980, 68.580], ["M9", 111.780, 57.780], ["M9", 111.780, 68.580],
    ["M9", 100.980, 144.180], ["M9", 100.980, 154.980], ["M9", 111.780, 144.180], ["M9", 111.780, 154.980],
    ["M9", 100.980, 219.780], ["M9", 100.980, 230.580], ["M9", 111.780, 219.780], ["M9", 111.780, 230.580],
    ["M9", 100.980, 306.180], ["M9", 100.980, 316.980], ["M9", 111.780, 306.180], ["M9", 111.780, 316.980],
    ["M9", 144.180, 25.380], ["M9", 144.180, 36.180], ["M9", 154.980, 25.380], ["M9", 154.980, 36.180],
    ["M9", 144.180, 100.980], ["M9", 144.180, 111.780], ["M9", 154.980, 100.980], ["M9", 154.980, 111.780],
    ["M9", 144.180, 187.380], ["M9", 144.180, 198.180], ["M9", 154.980, 187.380], ["M9", 154.980, 198.180],
    ["M9", 144.180, 262.980], ["M9", 144.180, 273.780], ["M9", 154.980, 262.980], ["M9", 154.980, 273.780],
    ["M9", 144.180, 338.580], ["M9", 144.180, 349.380], ["M9", 154.980, 338.580], ["M9", 154.980, 349.380],
    ["M9", 176.580, 57.780], ["M9", 176.580, 68.580], ["M9", 187.380, 57.780], ["M9", 187.380, 68.580],
    ["M9", 176.580, 144.180], ["M9", 176.580, 154.980], ["M9", 187.380, 144.180], ["M9", 187.380, 154.980],
    ["M9", 176.580, 219.780], ["M9", 176.580, 230.580], ["M9", 187.380, 219.780], ["M9", 187.380, 230.580],
    ["M9", 176.580, 306.180], ["M9", 176.580, 316.980], ["M9", 187.380, 306.180], ["M9", 187.380, 316.980],
    ["M9", 219.780, 25.380], ["M9", 219.780, 36.180], ["M9", 230.580, 25.380], ["M9", 230.580, 36.180],
    ["M9", 219.780, 100.980], ["M9", 219.780, 111.780], ["M9", 230.580, 100.980], ["M9", 230.580, 111.780],
    ["M9", 219.780, 187.380], ["M9", 219.780, 198.180], ["M9", 230.580, 187.380], ["M9", 230.580, 198.180],
    ["M9", 219.780, 262.980], ["M9", 219.780, 273.780], ["M9", 230.580, 262.980], ["M9", 230.580, 273.780],
    ["M9", 219.780, 338.580], ["M9", 219.780, 349.380], ["M9", 230.580, 338.580], ["M9", 230.580, 349.380],
    ["M9", 262.980, 57.780], ["M9", 262.980, 68.580], ["M9", 273.780, 57.780], ["M9", 273.780, 68.580],
    ["M9", 262.980, 144.180], ["M9", 262.980, 154.980], ["M9", 273.780, 144.180], ["M9", 273.780, 154.980],
    ["M9", 262.980, 219.780], ["M9", 262.980, 230.580], ["M9", 273.780, 219.780], ["M9", 273.780, 230.580],
    ["M9", 262.980, 306.180], ["M9", 262.980, 316.980], ["M9", 273.780, 306.180], ["M9", 273.780, 316.980],
    ["M9", 295.380, 25.380], ["M9", 295.380, 36.180], ["M9", 306.180, 25.380], ["M9", 306.180, 36.180],
    ["M9", 295.380, 100.980], ["M9", 295.380, 111.780], ["M9", 306.180, 100.980], ["M9", 306.180, 111.780],
    ["M9", 295.380, 187.380], ["M9", 295.380, 198.180], ["M9", 306.180, 187.380], ["M9", 306.180, 198.180],
    ["M9", 295.380, 262.980], ["M9", 295.380, 273.780], ["M9", 306.180, 262.980], ["M9", 306.180, 273.780],
    ["M9", 295.380, 338.580], ["M9", 295.380, 349.380], ["M9", 306.180, 338.580], ["M9", 306.180, 349.380],
    ["M9", 338.580, 57.780], ["M9", 338.580, 68.580], ["M9", 349.380, 57.780], ["M9", 349.380, 68.580],
    ["M9", 338.580, 144.180], ["M9", 338.580, 154.980], ["M9", 349.380, 144.180], ["M9", 349.380, 154.980],
    ["M9", 338.580, 219.780], ["M9", 338.580, 230.580], ["M9", 349.380, 219.780], ["M9", 349.380, 230.580],
    ["M9", 338.580, 306.180], ["M9", 338.580, 316.980], ["M9", 349.380, 306.180], ["M9", 349.380, 316.980],
    ["M9", 381.780, 25.380], ["M9", 381.780, 36.180], ["M9", 392.580, 25.380], ["M9", 392.580, 36.180],
    ["M9", 381.780, 100.980], ["M9", 381.780, 111.780], ["M9", 392.580, 100.980], ["M9", 392.580, 111.780],
    ["M9", 381.780, 187.380], ["M9", 381.780, 198.180], ["M9", 392.580, 187.380], ["M9", 392.580, 198.180],
    ["M9", 381.780, 262.980], ["M9", 381.780, 273.780], ["M9", 392.580, 262.980], ["M9", 392.580, 273.780],
    ["M9", 381.780, 338.580], ["M9", 381.780, 349.380], ["M9", 392.580, 338.580], ["M9", 392.580, 349.380],
    ["M9", 414.180, 57.780], ["M9", 414.180, 68.580], ["M9", 424.980, 57.780], ["M9", 424.980, 68.580],
    ["M9", 414.180, 144.180], ["M9", 414.180, 154.980], ["M9", 424.980, 144.180], ["M9", 424.980, 154.980],
    ["M9", 414.180, 219.780], ["M9", 414.180, 230.580], ["M9", 424.980, 219.780], ["M9", 424.980, 230.580],
    ["M9", 414.180, 306.180], ["M9", 414.180, 316.980], ["M9", 424.980, 306.180], ["M9", 424.980, 316.980],
    ["M9", 457.380, 25.380], ["M9", 457.380, 36.180], ["M9", 468.180, 25.380], ["M9", 468.180, 36.180],
    ["M9", 457.380, 100.980], ["M9", 457.380, 111.780], ["M9", 468.180, 100.980], ["M9", 468.180, 111.780],
    ["M9", 457.380, 187.380], ["M9", 457.380, 198.180], ["M9", 468.180, 187.380], ["M9", 468.180, 198.180],
    ["M9", 457.380, 262.980], ["M9", 457.380, 273.780], ["M9", 468.180, 262.980], ["M9", 468.180, 273.780],
    ["M9", 457.380, 338.580], ["M9", 457.380, 349.380], ["M9", 468.180, 338.580], ["M9", 468.180, 349.380],
    ["M9", 500.580, 57.780], ["M9", 500.580, 68.580], ["M9", 511.380, 57.780], ["M9", 511.380, 68.580],
    ["M9", 500.580, 144.180], ["M9", 500.580, 154.980], ["M9", 511.380, 144.180], ["M9", 511.380, 154.980],
    ["M9", 500.580, 219.780], ["M9", 500.580, 230.580], ["M9", 511.380, 219.780], ["M9", 511.380, 230.580],
    ["M9", 500.580, 306.180], ["M9", 500.580, 316.980], ["M9", 511.380, 306.180], ["M9", 511.380, 316.980],
    ["M9", 543.780, 25.380], ["M9", 543.780, 36.180], ["M9", 554.580, 25.380], ["M9", 554.580, 36.180],
    ["M9", 543.780, 100.980], ["M9", 543.780, 111.780], ["M9", 554.580, 100.980], ["M9", 554.580, 111.780],
    ["M9", 543.780, 187.380], ["M9", 543.780, 198.180], ["M9", 554.580, 187.380], ["M9", 554.580, 198.180],
    ["M9", 543.780, 262.980], ["M9", 543.780, 273.780], ["M9", 554.580, 262.980], ["M9", 554.580, 273.780],
    ["M9", 543.780, 338.580], ["M9", 543.780, 349.380], ["M9", 554.580, 338.580], ["M9", 554.580, 349.380],
    ["M9", 576.180, 57.780], ["M9", 576.180, 68.580], ["M9", 586.980, 57.780], ["M9", 586.980, 68.580],
    ["M9", 576.180, 144.180], ["M9", 576.180, 154.980], ["M9", 586.980, 144.180], ["M9", 586.980, 154.980],
    ["M9", 576.180, 219.780], ["M9", 576.180, 230.580], ["M9", 586.980, 219.780], ["M9", 586.980, 230.580],
    ["M9", 576.180, 306.180], ["M9", 576.180, 316.980], ["M9", 586.980, 306.180], ["M9", 586.980, 316.980],
    ["M9", 619.380, 25.380], ["M9", 619.380, 36.180], ["M9", 630.180, 25.380], ["M9", 630.180, 36.180],
    ["M9", 619.380, 100.980], ["M9", 619.380, 111.780], ["M9", 630.180, 100.980], ["M9", 630.180, 111.780],
    ["M9", 619.380, 187.380], ["M9", 619.380, 198.180], ["M9", 630.180, 187.380], ["M9", 630.180, 198.180],
    ["M9", 619.380, 262.980], ["M9", 619.380, 273.780], ["M9", 630.180, 262.980], ["M9", 630.180, 273.780],
    ["M9", 619.380, 338.580], ["M9", 619.380, 349.380], ["M9", 630.180, 338.580], ["M9", 630.180, 349.380],
    ["M9", 662.580, 57.780], ["M9", 662.580, 68.580], ["M9", 673.380, 57.780], ["M9", 673.380, 68.580],
    ["M9", 662.580, 144.180], ["M9", 662.580, 154.980], ["M9", 673.380, 144.180], ["M9", 673.380, 154.980],
    ["M9", 662.580, 219.780], ["M9", 662.580, 230.580], ["M9", 673.380, 219.780], ["M9", 673.380, 230.580],
    ["M9", 662.580, 306.180], ["M9", 662.580, 316.980], ["M9", 673.380, 306.180], ["M9", 673.380, 316.980],
    ["M9", 694.980, 25.380], ["M9", 694.980, 36.180], ["M9", 705.780, 25.380], ["M9", 705.780, 36.180],
    ["M9", 694.980, 100.980], ["M9", 694.980, 111.780], ["M9", 705.780, 100.980], ["M9", 705.780, 111.780],
    ["M9", 694.980, 187.380], ["M9", 694.980, 198.180], ["M9", 705.780, 187.380], ["M9", 705.780, 198.180],
    ["M9", 694.980, 262.980], ["M9", 694.980, 273.780], ["M9", 705.780, 262.980], ["M9", 705.780, 273.780],
    ["M9", 694.980, 338.580], ["M9", 694.980, 349.380], ["M9", 705.780, 338.580], ["M9", 705.780, 349.380],
    ["M9", 738.180, 57.780], ["M9", 738.180, 68.580], ["M9", 748.980, 57.780], ["M9", 748.980, 68.580],
    ["M9", 738.180, 144.180], ["M9", 738.180, 154.980], ["M9", 748.980, 144.180], ["M9", 748.980, 154.980],
    ["M9", 738.180, 219.780], ["M9", 738.180, 230.580], ["M9", 748.980, 219.780], ["M9", 748.980, 230.580],
    ["M9", 738.180, 306.180], ["M9", 738.180, 316.980], ["M9", 748.980, 306.180], ["M9", 748.980, 316.980],
    ["M9", 781.380, 25.380], ["M9", 781.380, 36.180], ["M9", 792.180, 25.380], ["M9", 792.180, 36.180],
    ["M9", 781.380, 100.980], ["M9", 781.380, 111.780], ["M9", 792.180, 100.980], ["M9", 792.180, 111.780],
    ["M9", 781.380, 187.380], ["M9", 781.380, 198.180], ["M9", 792.180, 187.380], ["M9", 792.180, 198.180],
    ["M9", 781.380, 262.980], ["M9", 781.380, 273.780], ["M9", 792.180, 262.980], ["M9", 792.180, 273.780],
    ["M9", 781.380, 338.580], ["M9", 781.380, 349.380], ["M9", 792.180, 338.580], ["M9", 792.180, 349.380],
    ["M9", 813.780, 57.780], ["M9", 813.780, 68.580], ["M9", 824.580, 57.780], ["M9", 824.580, 68.580],
    ["M9", 813.780, 144.180], ["M9", 813.780, 154.980], ["M9", 824.580, 144.180], ["M9", 824.580, 154.980],
    ["M9", 813.780, 219.780], ["M9", 813.780, 230.580], ["M9", 824.580, 219.780], ["M9", 824.580, 230.580],
    ["M9", 813.780, 306.180], ["M9", 813.780, 316.980], ["M9", 824.580, 306.180], ["M9", 824.580, 316.980],
    ["M9", 856.980, 25.380], ["M9", 856.980, 36.180], ["M9", 867.780, 25.380], ["M9", 867.780, 36.180],
    ["M9", 856.980, 100.980], ["M9", 856.980, 111.780], ["M9", 867.780, 100.980], ["M9", 867.780, 111.780],
    ["M9", 856.980, 187.380], ["M9", 856.980, 198.180], ["M9", 867.780, 187.380], ["M9", 867.780, 198.180],
    ["M9", 856.980, 262.980], ["M9", 856.980, 273.780], ["M9", 867.780, 262.980], ["M9", 867.780, 273.780],
    ["M9", 856.980, 338.580], ["M9", 856.980, 349.380], ["M9", 867.780, 338.580], ["M9", 867.780, 349.380],
    ["M9", 900.180, 57.780], ["M9", 900.180, 68.580], ["M9", 910.980, 57.780], ["M9", 910.980, 68.580],
    ["M9", 900.180, 144.180], ["M9", 900.180, 154.980], ["M9", 910.980, 144.180], ["M9", 910.980, 154.980],
    ["M9", 900.180, 219.780], ["M9", 900.180, 230.580], ["M9", 910.980, 219.780], ["M9", 910.980, 230.580],
    ["M9", 900.180, 306.180], ["M9", 900.180, 316.980], ["M9", 910.980, 306.180], ["M9", 910.980, 316.980],
    ["M9", 943.380, 25.380], ["M9", 943.380, 36.180], ["M9", 954.180, 25.380], ["M9", 954.180, 36.180],
    ["M9", 943.380, 100.980], ["M9", 943.380, 111.780], ["M9", 954.180, 100.980], ["M9", 954.180, 111.780],
    ["M9", 943.380, 187.380], ["M9", 943.380, 198.180], ["M9", 954.180, 187.380], ["M9", 954.180, 198.180],
    ["M9", 943.380, 262.980], ["M9", 943.380, 273.780], ["M9", 954.180, 262.980], ["M9", 954.180, 273.780],
    ["M9", 943.380, 338.580], ["M9", 943.380, 349.380], ["M9", 954.180, 338.580], ["M9", 954.180, 349.380],
    ["M9", 975.780, 57.780], ["M9", 975.780, 68.580], ["M9", 986.580, 57.780], ["M9", 986.580, 68.580],
    ["M9", 975.780, 144.180], ["M9", 975.780, 154.980], ["M9", 986.580, 144.180], ["M9", 986.580, 154.980],
    ["M9", 975.780, 219.780], ["M9", 975.780, 230.580], ["M9", 986.580, 219.780], ["M9", 986.580, 230.580],
    ["M9", 975.780, 306.180], ["M9", 975.780, 316.980], ["M9", 986.580, 306.180], ["M9", 986.580, 316.980],
    ["M9", 1018.980, 25.380], ["M9", 1018.980, 36.180], ["M9", 1029.780, 25.380], ["M9", 1029.780, 36.180],
    ["M9", 1018.980, 100.980], ["M9", 1018.980, 111.780], ["M9", 1029.780, 100.980], ["M9", 1029.780, 111.780],
    ["M9", 1018.980, 187.380], ["M9", 1018.980, 198.180], ["M9", 1029.780, 187.380], ["M9", 1029.780, 198.180],
    ["M9", 1018.980, 262.980], ["M9", 1018.980, 273.780], ["M9", 1029.780, 262.980], ["M9", 1029.780, 273.780],
    ["M9", 1018.980, 338.580], ["M9", 1018.980, 349.380], ["M9", 1029.780, 338.580], ["M9", 1029.780, 349.380],
    ["M9", 1062.180, 57.780], ["M9", 1062.180, 68.580], ["M9", 1072.980, 57.780], ["M9", 1072.980, 68.580],
    ["M9", 1062.180, 144.180], ["M9", 1062.180, 154.980], ["M9", 1072.980, 144.180], ["M9", 1072.980, 154.980],
    ["M9", 1062.180, 219.780], ["M9", 1062.180, 230.580], ["M9", 1072.980, 219.780], ["M9", 1072.980, 230.580],
    ["M9", 1062.180, 306.180], ["M9", 1062.180, 316.980], ["M9", 1072.980, 306.180], ["M9", 1072.980, 316.980],
    ["M9", 1094.580, 25.380], ["M9", 1094.580, 36.180], ["M9", 1105.380, 25.380], ["M9", 1105.380, 36.180],
    ["M9", 1094.580, 100.980], ["M9", 1094.580, 111.780], ["M9", 1105.380, 100.980], ["M9", 1105.380, 111.780],
    ["M9", 1094.580, 187.380], ["M9", 1094.580, 198.180], ["M9", 1105.380, 187.380], ["M9", 1105.380, 198.180],
    ["M9", 1094.580, 262.980], ["M9", 1094.580, 273.780], ["M9", 1105.380, 262.980], ["M9", 1105.380, 273.780],
    ["M9", 1094.580, 338.580], ["M9", 1094.580, 349.380], ["M9", 1105.380, 338.580], ["M9", 1105.380, 349.380],
    ["M9", 1137.780, 57.780], ["M9", 1137.780, 68.580], ["M9", 1148.580, 57.780], ["M9", 1148.580, 68.580],
    ["M9", 1137.780, 144.180], ["M9", 1137.780, 154.980], ["M9", 1148.580, 144.180], ["M9", 1148.580, 154.980],
    ["M9", 1137.780, 219.780], ["M9", 1137.780, 230.580], ["M9", 1148.580, 219.780], ["M9", 1148.580, 230.580],
    ["M9", 1137.780, 306.180], ["M9", 1137.780, 316.980], ["M9", 1148.580, 306.180], ["M9", 1148.580, 316.980],
]
