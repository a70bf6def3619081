# Diadem-L1D top level, scan shift mode (times in ps, loads in fF)

# Both clock pins carry the tester's 100 MHz shift clock in phase, so the two domains are timed together here
# and a chain that passes from one domain to the other keeps its hold check.
set clk_period 10000
set clk_reg_period 10000
source [file join [file dirname [info script]] diadem_l1d.common.sdc]

# Test controls
# Shift mode holds the scan enable high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the resets straight from the pins, past the synchronizers, so the tester controls them.
set_case_analysis 1 [get_ports test_mode]

# Port budgets, half the shift period outside, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set reg_clock [at_mean_arrival clk_reg]

# Scan chains, test controls and core reset on clk
set_input_delay {*}$core_clock -max 5000 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 5000 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_input_delay {*}$core_clock -max 5000 [get_ports {scan_en test_mode rst_n}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode rst_n}]

# Core ports on clk
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# L2 link on clk
set_input_delay {*}$core_clock -max 5000 $l2_inputs
set_input_delay {*}$core_clock -min 0 $l2_inputs
set_output_delay {*}$core_clock -max 5000 $l2_outputs
set_output_delay {*}$core_clock -min 0 $l2_outputs

# Ring on clk
set_input_delay {*}$core_clock -max 5000 $ring_inputs
set_input_delay {*}$core_clock -min 0 $ring_inputs
set_output_delay {*}$core_clock -max 5000 $ring_outputs
set_output_delay {*}$core_clock -min 0 $ring_outputs

# Register port and its reset on clk_reg
set_input_delay {*}$reg_clock -max 5000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 5000 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs
set_input_delay {*}$reg_clock -max 5000 [get_ports rst_reg_n]
set_input_delay {*}$reg_clock -min 0 [get_ports rst_reg_n]
