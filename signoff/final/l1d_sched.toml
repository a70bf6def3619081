# Scheduler and crossbar partition, final revision: the base's outline and pins with the atomic grant rule.
# Past its own files, [frozen] table and goals it repeats the base configuration's entries, so change the
# two together.
include = "signoff/l1d_sched.limits.toml"
name = "l1d_sched-final"
design = "build/final/designs/l1d_sched.json"
# The port audit behind clocks, sdc, constrained and exceptions runs on one thread and took 93 minutes
# on this machine, against the default limit of 60.
patience = 2

# The landing check reads the placed layout (-D stage=place).
[vars]
stage = "final"

[files]
synth = "build/final/l1d_sched/synth.v"
def = "build/final/l1d_sched/$stage.def"
gds = "build/final/l1d_sched/final.gds"

# Outline and pins against the base's routed scheduler; placement, clock tree and routing are redone.
[frozen]
start = "build/l1d_sched/final.def"
keep = ["pins", "outline"]
reason = "the final revision keeps the base's outline and pins, so that the top takes either scheduler"

# Own targets of the final revision
# The atomics add about 8% of logic. We allow 10% over the base's 24,401 synthesized cells
# (runs/signoff.csv). The base's routed cells (4,823 um2 there) fill 55% of the 8,700 um2 core, and 8% more
# cell area adds about 4 points, so the final layout is held to 60%.
[[goal]]
figure = "synth_cells"
max = 26841

[[goal]]
figure = "utilisation_pct"
max = 60.0

[[mode]]
name = "func"
sdc = ["build/final/tree/constraints/l1d_sched.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/final/tree/constraints/l1d_sched.shift.sdc"]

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
model = ["build/final/tree/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/final/tree/tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["st_req_tag"]
reason = "stores return no response, so their tag is accepted and not used"

[[allow]]
what = "unread_input"
names = ["st_req_addr[0]", "st_req_addr[1]", "st_req_addr[2]"]
reason = "a store writes bytes of one 64-bit word by its mask, so the byte offset within the word is ignored"

[[allow]]
what = "constant_output"
names = ["bk*_req_op[1]"]
reason = "the scheduler sends ops 2 and 3 as loads, so a bank request carries op 0 or the fetch-and-add's op 1 and its upper bit is always 0"
