# Scheduler and crossbar partition, functional mode (times in ps, loads in fF)

set clk_period 1250
source [file join [file dirname [info script]] l1d_sched.common.sdc]

# Test controls
# Functional mode holds scan off, so scan muxes and clock gate test pins stay out of every path.
set_case_analysis 0 [get_ports scan_en]

# Partition budgets
# A path between two levels starts at a register of the sending partition (its outputs are registered), crosses
# a top channel of at most 12 um and ends in the input logic of the receiving partition or of the top. The
# outer slices' buses also cross the next slice on M6, about 130 um with a repeater in the channel. We split
# the 1250 ps period as follows, and each level keeps its own 35 ps of uncertainty on top:
#   sender, clock to output pin              200 ps
#   top channel and repeater                 150 ps
#   receiver, input pin through logic        900 ps
# A bank input then arrives 200 + 150 = 350 ps after the mean clock arrival, and an output is due 150 + 900 =
# 1050 ps before the next one. The core ports come straight from the die's north edge, so they take the top's
# budgets plus the same 150 ps of top routing: 500 + 150 = 650 ps in and 560 + 150 = 710 ps out. Minimum
# delays are 0 on both sides, so the hold checks add up as well.
# The bank requests leave the scheduler 50 ps later than that, at 250 ps: the first routed scheduler missed
# the 200 ps by 6.5 ps, while the slice's inputs behind them kept 120 ps. Their required time is 1000 ps.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set arrival 350
set required 1050
set bank_request_required 1000

# Core load and store ports
set_input_delay {*}$core_clock -max 650 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 710 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Bank interfaces
set_input_delay {*}$core_clock -max $arrival $bank_inputs
set_input_delay {*}$core_clock -min 0 $bank_inputs
set_output_delay {*}$core_clock -max $bank_request_required $bank_outputs
set_output_delay {*}$core_clock -min 0 $bank_outputs

# Reset and events
set_input_delay {*}$core_clock -max $arrival $top_inputs
set_input_delay {*}$core_clock -min 0 $top_inputs
set_output_delay {*}$core_clock -max $required $top_outputs
set_output_delay {*}$core_clock -min 0 $top_outputs

# Scan ports
# The top gives its scan ports half the period each side in functional mode, where only shift mode uses
# them. With the 150 ps of top routing that makes 775 ps here.
set_input_delay {*}$core_clock -max 775 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 775 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
