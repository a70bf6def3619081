# Diadem-L1D top level, functional mode (times in ps, loads in fF)

set clk_period 1250
set clk_reg_period 5000
source [file join [file dirname [info script]] diadem_l1d.common.sdc]

# Test controls
# Functional mode holds scan off, so scan muxes and clock gate test pins stay out of every path.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers drive the resets, not the test-mode bypass from the pins.
set_case_analysis 0 [get_ports test_mode]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set reg_clock [at_mean_arrival clk_reg]

# Core ports on clk
set_input_delay {*}$core_clock -max 500 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 560 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# L2 link on clk
set_input_delay {*}$core_clock -max 680 $l2_inputs
set_input_delay {*}$core_clock -min 0 $l2_inputs
set_output_delay {*}$core_clock -max 680 $l2_outputs
set_output_delay {*}$core_clock -min 0 $l2_outputs

# Ring on clk
set_input_delay {*}$core_clock -max 625 $ring_inputs
set_input_delay {*}$core_clock -min 0 $ring_inputs
set_output_delay {*}$core_clock -max 625 $ring_outputs
set_output_delay {*}$core_clock -min 0 $ring_outputs

# Register port on clk_reg
set_input_delay {*}$reg_clock -max 2000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 2000 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# Asynchronous resets
# rst_n and rst_reg_n are asynchronous at the pins and go only into the first stage of their reset synchronizers.
# Each gets a zero delay on its own clock, so the timer starts its paths there, and then the bound below.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$reg_clock 0 [get_ports rst_reg_n]
# The reset pins are bound to one core period so the synchronizers see a sharp edge (asynchronous input).
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
# Hold has no meaning on the asynchronous reset pins, whose edge may come at any time.
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# Scan ports
# The tester reads the chains only in shift mode, and the specification gives the scan ports no functional
# budget. We give them half the period each side, so they are timed here and never bind.
set_input_delay {*}$core_clock -max 625 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 625 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# Register port crossings
# Every path from clk_reg to clk ends in the request synchronizer or in the command words that the synchronized
# request qualifies, so one core period bounds it and hold is left out between the asynchronous clocks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
# Hold from clk_reg to clk is meaningless between asynchronous clocks (see the bound above).
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
# Every path from clk to clk_reg ends in the answer synchronizer or in the read data register, which the
# synchronized answer enables, so one core period bounds it as well.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
# Hold from clk to clk_reg is meaningless between asynchronous clocks (see the bound above).
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
