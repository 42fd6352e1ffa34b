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

# The interface specification leaves bits 55:48 of a ring request unchecked (Register ring,
# request flit), so the ring master reads them nowhere.
[[allow]]
what = "unread_input"
names = ["ring_in_data[48]", "ring_in_data[49]", "ring_in_data[50]", "ring_in_data[51]", "ring_in_data[52]", "ring_in_data[53]", "ring_in_data[54]", "ring_in_data[55]"]
reason = "bits 55:48 of a ring request are not checked by the specification, and the ring master does not read them"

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
# the partition's own GDS, the file that its own sign-off judged; the top's GDS holds a copy whose
# cells are named apart from the top's, with the same shapes
gds = "build/flow/mfib_part/final.gds"
lib = { slow = "build/flow/mfib_part/views/mfib_part_slow.lib", typical = "build/flow/mfib_part/views/mfib_part_typical.lib", fast = "build/flow/mfib_part/views/mfib_part_fast.lib" }

# core and ring resets through their own synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, each taken through a two-flop synchronizer in its own domain"
modes = ["func"]

# The bridge's request and acknowledge flags each cross through a two-flop synchronizer
# (mfib_sync) in the receiving domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack", "u_bridge.req"]
reason = "request and acknowledge of the bridge's four-phase handshake, each through a two-flop synchronizer"
modes = ["func"]

# The core's in-reset flag reaches the ring side through a two-flop synchronizer.
[[crossing]]
scheme = "reset"
from = ["u_write_sched.core_in_reset"]
reason = "the core's in-reset flag, taken into the ring domain through a two-flop synchronizer"
modes = ["func"]

# The ring side holds a request's fields until the core side has seen the synchronized request
# and taken them; the core side holds the read data until the ring side has seen the
# synchronized acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write", "u_bridge.hold_target", "u_bridge.hold_table", "u_bridge.hold_row", "u_bridge.hold_data", "u_bridge.hold_address"]
to = ["u_bridge.command_write", "u_bridge.command_target", "u_bridge.command_table", "u_bridge.command_row", "u_bridge.command_data", "u_bridge.command_address"]
reason = "request fields held on the ring side and taken by the core side only on the synchronized request"
modes = ["func"]

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ack_data"]
to = ["u_bridge.answer_rdata"]
reason = "read data held on the core side and taken by the ring side only on the synchronized acknowledge"
modes = ["func"]

# The partitions' chain inputs pass the top to their scan flops, which take them only in shift.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "scan chain inputs, read only while scan_en shifts the chains; held in functional operation"
modes = ["func"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
