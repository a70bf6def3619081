# Diadem-L1D top level, final revision, on the final scheduler and slices. Past its own files, [frozen] table
# and goals it repeats the base configuration's entries, so change the two together.
include = "signoff/diadem_l1d.limits.toml"
name = "diadem_l1d-final"
design = "build/final/designs/diadem_l1d.json"
# The top times about 2,600 ports with five hardened blocks, and the scheduler alone took over an hour
# of port audit.
patience = 3

# The landing check reads the placed layout (-D stage=place) on the placed partition views (-D views=.).
[vars]
stage = "final"
views = "views"

[files]
synth = "build/final/diadem_l1d/synth.v"
def = "build/final/diadem_l1d/$stage.def"
gds = "build/final/diadem_l1d/final.gds"

# Outline and pins against the base's routed top; placement, clock tree and routing are redone.
[frozen]
start = "build/diadem_l1d/final.def"
keep = ["pins", "outline"]
reason = "the final revision keeps the base's outline and pins, so that the chip takes either revision"

# Own targets of the final revision
# The fetch-and-add adds about 8% of logic to the slices and the scheduler and none to the top. With 10% over
# each partition's base count, the levels hold at most 9,568 + 4 x 20,836 + 26,841 = 119,753 cells (the
# top's 9,568 synthesized at 756fd94).
[[goal]]
figure = "all_levels_cells"
max = 119753

[[mode]]
name = "func"
sdc = ["build/final/tree/constraints/diadem_l1d.func.sdc", "constraints/diadem_l1d.final.sdc"]

[[mode]]
name = "shift"
sdc = ["build/final/tree/constraints/diadem_l1d.shift.sdc", "constraints/diadem_l1d.final.sdc"]

# Ports that the specification gives no functional budget
# scan ports, unused in functional mode, at half the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# asynchronous reset pins, bounded by set_max_delay
[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clock pins and the test mode pin
[[timing.port]]
name = "clk*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAMs inside the slices
[[macro]]
name = "fakeram_256x64"
model = ["build/final/tree/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/final/tree/tb/models/fakeram7_128x64.sv"]

# Hardened partitions, by their routed views
[[macro]]
name = "l1d_sched"
lef = "build/final/l1d_sched/$views/l1d_sched.lef"
gds = "build/final/l1d_sched/final.gds"
lib = { slow = "build/final/l1d_sched/$views/l1d_sched_ss.lib", typical = "build/final/l1d_sched/$views/l1d_sched_tt.lib", fast = "build/final/l1d_sched/$views/l1d_sched_ff.lib" }
report = "build/signoff/l1d_sched-final/report.json"

[[macro]]
name = "l1d_slice"
lef = "build/final/l1d_slice/$views/l1d_slice.lef"
gds = "build/final/l1d_slice/final.gds"
lib = { slow = "build/final/l1d_slice/$views/l1d_slice_ss.lib", typical = "build/final/l1d_slice/$views/l1d_slice_tt.lib", fast = "build/final/l1d_slice/$views/l1d_slice_ff.lib" }
report = "build/signoff/l1d_slice-final/report.json"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words addressed by reg_addr[7:2], so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register is wider than 16 bits"

# Lock-up latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from clk_reg to clk goes through a DLLx1 lock-up latch on clk_reg, which holds the bit through the high phase; it is on the scan path alone"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_front.request", "u_reg_port.u_file.answer"]
reason = "four-phase handshake levels, each taken through a two-flop synchronizer in the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_front.command_write", "u_reg_port.u_front.command_word", "u_reg_port.u_front.command_wdata", "u_reg_port.u_file.answer_rdata"]
reason = "command and read data words are held while their level is up, and are captured only once the synchronized level has been seen"

# Reset pins
# The entry holds in the functional mode alone. The shift mode needs none, because the crossings check
# takes it as shifting the chains and does not search it.
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop reset synchronizer in its own clock"
