# mfib: the top level with four copies of mfib_part
include = "signoff/mfib.limits.toml"
design = "design.json"

[files]
synth = "build/flow/mfib/synth.v"
def = "build/flow/mfib/final.def"
gds = "build/flow/mfib/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mfib.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfib.shift.sdc"]

# clocks, resets, scan, and every port in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The west column's key stage is clocked about 75 ps (SS) before the mean: the keys may change at
# the mean arrival, and with the 5% derates a register at the mean needs about 60 ps of hold
# padding at FF on each of 784 inputs. The partition takes its keys from 85 ps before its mean.
[[timing.offset]]
name = ["g_key*"]
reason = "key stage clocked early for the key inputs' hold at the fast corner, within the partition's key budget"

[[macro]]
name = "fakeram_256x64"
model = ["model/cells/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["model/cells/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/cells/fakeram7_256x32.v"]

[[macro]]
name = "mfib_part"
lef = "build/flow/mfib_part/views/mfib_part.lef"
gds = "build/flow/mfib_part/final.gds"
lib = { slow = "build/flow/mfib_part/views/mfib_part_slow.lib", typical = "build/flow/mfib_part/views/mfib_part_typical.lib", fast = "build/flow/mfib_part/views/mfib_part_fast.lib" }

# core and ring resets through their own synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, each taken through a two-flop synchronizer in its own domain"
modes = ["func"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
