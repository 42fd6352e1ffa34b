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

# Port budgets derived from the top's: 300 ps of key input delay and 330 ps of result output
# delay, plus 60 ps for the top's port buffer, the valid-and-ready gate and the column wire.
# Writes, the lookup enable and the reset come from top registers and get half a cycle.
[[timing.port]]
name = "lane*_key_*"
input_ns = [0.0, 0.360]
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
input_ns = [0.0, 0.370]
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
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
