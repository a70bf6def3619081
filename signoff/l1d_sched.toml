# Scheduler and crossbar partition
include = "signoff/l1d_sched.limits.toml"
design = "designs/l1d_sched.json"
# The port audit behind clocks, sdc, constrained and exceptions runs on one thread and took 93 minutes
# on this machine, against the default limit of 60.
patience = 2

# The landing check reads the placed layout (-D stage=place) for its area goals.
[vars]
stage = "final"

[files]
synth = "build/l1d_sched/synth.v"
def = "build/l1d_sched/$stage.def"
gds = "build/l1d_sched/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l1d_sched.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1d_sched.shift.sdc"]

# Partition budgets, derived in the functional constraints from the floorplan's channels
# core ports: the top's 0.5 ns in and 0.56 ns out plus 0.15 ns of top routing
[[timing.port]]
name = "ld*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.71]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.71]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# bank interfaces
[[timing.port]]
name = "bk*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# registered core reset from the top
[[timing.port]]
name = "rst"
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

# SRAMs of the slices, which the top's testbench runs around this partition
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
names = ["ld*_req_op", "ld*_req_operand", "st_req_tag"]
reason = "the base revision ties off the atomic operation and operand, and stores return no response, so their tag is accepted and not used"

[[allow]]
what = "unread_input"
names = ["st_req_addr[0]", "st_req_addr[1]", "st_req_addr[2]"]
reason = "a store writes bytes of one 64-bit word by its mask, so the byte offset within the word is ignored"

[[allow]]
what = "constant_output"
names = ["bk*_req_op"]
reason = "the base revision sends only loads and stores, so the operation code that the final revision adds stays 0"
