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

# Reserved record bits
[[allow]]
what = "unread_input"
names = [
    "rec_data[133]", "rec_data[134]", "rec_data[135]",
]
reason = "Bits 135 to 133 of the record, between count and index, are reserved in the Froghopper-JTX interface (section Record layout). The source sends them as zero and the lane ignores them, as the Froghopper-JTX specification (section Ingress and decode) has the reserved bits dropped at the lane's ingress."

[[allow]]
what = "unread_input"
names = [
    "rec_data[153]", "rec_data[154]", "rec_data[155]", "rec_data[156]", "rec_data[157]", "rec_data[158]",
    "rec_data[159]", "rec_data[160]", "rec_data[161]", "rec_data[162]", "rec_data[163]", "rec_data[164]",
    "rec_data[165]", "rec_data[166]", "rec_data[167]", "rec_data[168]", "rec_data[169]", "rec_data[170]",
    "rec_data[171]", "rec_data[172]", "rec_data[173]", "rec_data[174]", "rec_data[175]", "rec_data[176]",
    "rec_data[177]", "rec_data[178]", "rec_data[179]", "rec_data[180]", "rec_data[181]", "rec_data[182]",
    "rec_data[183]", "rec_data[184]", "rec_data[185]", "rec_data[186]", "rec_data[187]", "rec_data[188]",
    "rec_data[189]", "rec_data[190]", "rec_data[191]", "rec_data[192]", "rec_data[193]", "rec_data[194]",
    "rec_data[195]", "rec_data[196]", "rec_data[197]", "rec_data[198]", "rec_data[199]", "rec_data[200]",
    "rec_data[201]", "rec_data[202]", "rec_data[203]", "rec_data[204]", "rec_data[205]", "rec_data[206]",
    "rec_data[207]", "rec_data[208]", "rec_data[209]", "rec_data[210]", "rec_data[211]", "rec_data[212]",
    "rec_data[213]", "rec_data[214]", "rec_data[215]", "rec_data[216]", "rec_data[217]", "rec_data[218]",
    "rec_data[219]", "rec_data[220]", "rec_data[221]", "rec_data[222]", "rec_data[223]", "rec_data[224]",
    "rec_data[225]", "rec_data[226]", "rec_data[227]", "rec_data[228]", "rec_data[229]", "rec_data[230]",
    "rec_data[231]", "rec_data[232]", "rec_data[233]", "rec_data[234]", "rec_data[235]", "rec_data[236]",
    "rec_data[237]", "rec_data[238]", "rec_data[239]", "rec_data[240]", "rec_data[241]", "rec_data[242]",
    "rec_data[243]", "rec_data[244]", "rec_data[245]", "rec_data[246]", "rec_data[247]", "rec_data[248]",
    "rec_data[249]", "rec_data[250]", "rec_data[251]", "rec_data[252]", "rec_data[253]", "rec_data[254]",
    "rec_data[255]",
]
reason = "Bits 255 to 153 of the record, above half, are reserved in the Froghopper-JTX interface (section Record layout). The source sends them as zero and the lane ignores them, as the Froghopper-JTX specification (section Ingress and decode) has the reserved bits dropped at the lane's ingress."

# Activity for power: the lane workload
# Each SRAM counts 6 mW at one access a cycle. Its Liberty view gives 1.345 pJ on each
# clock edge (2.86 mW at 941 ps, the clock is never gated) and 0.13 mW of leakage, so
# 3.1 mW is added to each instance.
[power]
workload = "test=workload,seed=1"
macro_mw.fakeram_256x128 = 3.1
