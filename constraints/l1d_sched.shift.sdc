# Scheduler and crossbar partition, scan shift mode (times in ps, loads in fF)

set clk_period 10000
source [file join [file dirname [info script]] l1d_sched.common.sdc]

# Test controls
# Shift mode holds the scan enable high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Partition budgets
# The top keeps 5000 ps, half the shift period, outside each of its pins. We add up to 500 ps of top routing
# between the die's pins and this partition's, so every port here gets 5500 ps outside.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set outside 5500

# Scan chains and scan enable
set_input_delay {*}$core_clock -max $outside $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $outside $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_input_delay {*}$core_clock -max $outside [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# Core load and store ports
set_input_delay {*}$core_clock -max $outside $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $outside $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Bank interfaces
set_input_delay {*}$core_clock -max $outside $bank_inputs
set_input_delay {*}$core_clock -min 0 $bank_inputs
set_output_delay {*}$core_clock -max $outside $bank_outputs
set_output_delay {*}$core_clock -min 0 $bank_outputs

# Reset and events
set_input_delay {*}$core_clock -max $outside $top_inputs
set_input_delay {*}$core_clock -min 0 $top_inputs
set_output_delay {*}$core_clock -max $outside $top_outputs
set_output_delay {*}$core_clock -min 0 $top_outputs
