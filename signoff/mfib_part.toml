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
