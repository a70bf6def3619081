# Hold repair in both modes
# Hold is repaired at both corners of the functional and the shift mode together, so a buffer that one mode
# asks for is weighed against setup in the other. The scan enable stays free in the functional mode: with it
# held at 1 the timer passes no clock through a clock gate, so the chains behind the gates get their hold
# repair from the functional mode alone.
unset_case_analysis [get_ports scan_en]

# The kit's delay cells are barred with the other fractional sizes. Hold repair gets them back, because
# one of them pads a short scan path where several buffers would be needed and the buffer cap runs out.
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67* */HB4xp67*}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $::env(DONT_USE)
set_case_analysis 0 [get_ports scan_en]

# Hold by mode and corner
foreach scene [expr {$shift_mode ? {slow fast shift_slow shift_fast} : {slow fast}}] {
  puts [format "hold after repair, %s: WNS %.1f ps, setup WNS %.1f ps" $scene [worst_slack -min -scene $scene] \
    [worst_slack -max -scene $scene]]
}
