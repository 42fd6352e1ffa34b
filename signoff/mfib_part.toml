# mfib_part: the two-lane partition, hardened once and placed four times
include = "signoff/mfib_part.limits.toml"
design = "designs/mfib_part.json"

[files]
synth = "build/flow/mfib_part/synth.v"
def = "build/flow/mfib_part/final.def"
gds = "build/flow/mfib_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mfib_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfib_part.shift.sdc"]

# Port budgets as the SDC derives them. Results get 330 ps from the top, plus 60 ps for the top's
# port buffer and the column wire. Keys come from the top's key stage in the west column and writes
# from the trunk register in the pair channel, each a few um from its pins (130 ps). Keys, writes
# and the core reset carry the 85 ps by which the top's registers lead our mean clock arrival at FF.
[[timing.port]]
name = "lane*_key_*"
input_ns = [-0.085, 0.130]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lane*_res_*"
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lane*_evt_*"
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wr_*"
input_ns = [-0.085, 0.130]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_rst"
input_ns = [-0.085, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"
model = ["model/cells/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/cells/fakeram7_256x32.v"]

# scan chains are stitched after the first global placement
# Node bits 127:81 are reserved and written as zero, so the lanes never keep them.
[[allow]]
what = "unread_input"
names = ["wr_data[81]", "wr_data[82]", "wr_data[83]", "wr_data[84]", "wr_data[85]", "wr_data[86]", "wr_data[87]", "wr_data[88]", "wr_data[89]", "wr_data[90]", "wr_data[91]", "wr_data[92]", "wr_data[93]", "wr_data[94]", "wr_data[95]", "wr_data[96]", "wr_data[97]", "wr_data[98]", "wr_data[99]", "wr_data[100]", "wr_data[101]", "wr_data[102]", "wr_data[103]", "wr_data[104]", "wr_data[105]", "wr_data[106]", "wr_data[107]", "wr_data[108]", "wr_data[109]", "wr_data[110]", "wr_data[111]", "wr_data[112]", "wr_data[113]", "wr_data[114]", "wr_data[115]", "wr_data[116]", "wr_data[117]", "wr_data[118]", "wr_data[119]", "wr_data[120]", "wr_data[121]", "wr_data[122]", "wr_data[123]", "wr_data[124]", "wr_data[125]", "wr_data[126]", "wr_data[127]"]
reason = "bits 127:81 of a node are reserved and written as zero, and the top ties them low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
