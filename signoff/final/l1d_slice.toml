# Bank slice partition, final revision: the base's outline and pins with the fetch-and-add in each bank.
# Past its own files, [frozen] table and goals it repeats the base configuration's entries, so change the
# two together.
# The faults of the atomic logic (slice and scheduler) are planted in this run, not the top's: the top's
# sign-off process holds about 17 GB, and beside it the faults' builds ran the 47 GB machine out of memory
# (its whole run of 8178292 was stopped by the kernel in the faults check). The bench that must catch
# them is the top's testbench, which this run uses too.
include = ["signoff/l1d_slice.limits.toml", "signoff/final_faults.toml"]
name = "l1d_slice-final"
design = "build/final/designs/l1d_slice.json"

# The landing check reads the placed layout (-D stage=place).
[vars]
stage = "final"

[files]
synth = "build/final/l1d_slice/synth.v"
def = "build/final/l1d_slice/$stage.def"
gds = "build/final/l1d_slice/final.gds"

# Outline and pins against the base's routed slice; placement, clock tree and routing are redone.
[frozen]
start = "build/l1d_slice/final.def"
keep = ["pins", "outline"]
reason = "the final revision keeps the base's outline and pins, so that the top takes either slice"

# Own targets of the final revision
# The fetch-and-add adds about 8% of logic. We allow 10% over the base's 18,942 synthesized cells
# (runs/signoff.csv). The base's routed cells (4,596 um2 there) and SRAMs (6,340 um2) fill 57% of the
# 19,119 um2 core, and 8% more cell area adds about 2 points, so the final layout is held to 61%.
[[goal]]
figure = "synth_cells"
max = 20836

[[goal]]
figure = "utilisation_pct"
max = 61.0

[[mode]]
name = "func"
sdc = ["build/final/tree/constraints/l1d_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/final/tree/constraints/l1d_slice.shift.sdc"]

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
model = ["build/final/tree/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/final/tree/tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
