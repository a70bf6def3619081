# Bank slice partition, placed four times at the top
include = "signoff/l1d_slice.limits.toml"
design = "designs/l1d_slice.json"

# The landing check reads the placed layout (-D stage=place) for its area goals.
[vars]
stage = "final"

[files]
synth = "build/l1d_slice/synth.v"
def = "build/l1d_slice/$stage.def"
gds = "build/l1d_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l1d_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_slice.shift.sdc"]

# Partition budgets, derived in the functional constraints from the floorplan's channels
# scheduler interface
[[timing.port]]
name = "bk*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 1.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# L2 request channel
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 1.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# fill broadcast
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# registered core reset and way locks from the top
[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "way_lock"
modes = ["func"]
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# events to the counters
[[timing.port]]
name = "ev_*"
modes = ["func"]
output_ns = [0.0, 1.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan ports, unused in functional mode: the top's half period plus 0.15 ns of top routing
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.775]
output_ns = [0.0, 0.775]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clock pin, driven by the top's tree
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift: the top's 5.0 ns outside its pins plus 0.5 ns of top routing
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["bk*_req_op"]
reason = "the base revision has no atomics, so the bank ignores the operation code that the final revision adds on the same pins"
