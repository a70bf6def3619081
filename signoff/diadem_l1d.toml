# Diadem-L1D top level with its hardened scheduler and four bank slices
include = "signoff/diadem_l1d.limits.toml"
design = "designs/diadem_l1d.json"
# The top times about 2,600 ports with five hardened blocks, and the scheduler alone took over an hour
# of port audit.
patience = 3

# The landing check reads the placed layout (-D stage=place) for its area goals.
[vars]
stage = "final"
# the partitions' routed views; the landing check gives the placed ones (-D views=.)
views = "views"

[files]
synth = "build/diadem_l1d/synth.v"
def = "build/diadem_l1d/$stage.def"
gds = "build/diadem_l1d/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/diadem_l1d.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/diadem_l1d.shift.sdc"]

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
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Hardened partitions, by their routed views
[[macro]]
name = "l1d_sched"
lef = "build/l1d_sched/$views/l1d_sched.lef"
gds = "build/l1d_sched/final.gds"
lib = { slow = "build/l1d_sched/$views/l1d_sched_ss.lib", typical = "build/l1d_sched/$views/l1d_sched_tt.lib", fast = "build/l1d_sched/$views/l1d_sched_ff.lib" }

[[macro]]
name = "l1d_slice"
lef = "build/l1d_slice/$views/l1d_slice.lef"
gds = "build/l1d_slice/final.gds"
lib = { slow = "build/l1d_slice/$views/l1d_slice_ss.lib", typical = "build/l1d_slice/$views/l1d_slice_tt.lib", fast = "build/l1d_slice/$views/l1d_slice_ff.lib" }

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
